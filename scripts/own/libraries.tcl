# kit cells, SRAM macros and, where given, block views for one corner, as the flow reads them
proc read_corner_libraries {corner {blocks {}}} {
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach flavor {L R SL} {
    foreach group {SEQ AO INVBUF OA SIMPLE} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*] {
        if {[string match *_250407* $file]} continue
        read_liberty $file
      }
    }
  }
  foreach master {fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
    read_liberty $lib_dir/$master.lib
  }
  foreach view $blocks {
    read_liberty $view
  }
}
