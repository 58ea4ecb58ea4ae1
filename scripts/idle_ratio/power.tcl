set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set window $::env(WINDOW)

# typical corner
foreach flavor {L R SL} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_TT_nldm_*.lib*] {
      if {[string match *_250407* $file]} continue
      read_liberty $file
    }
  }
}
foreach master {fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_liberty $lib_dir/$master.lib
}

# engines as netlists, so their cells count as the slice's own
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design denc_slice
set ::env(SIGNOFF_MODE) func
read_sdc flow/sdc/denc_slice.sdc

set engines {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "denc_engine"} { lappend engines [get_full_name $inst] }
}
if {[llength $engines] != 4} { error "expected four denc_engine instances, found [llength $engines]" }
# clocks stay ideal without parasitics, since a netlist from before the clock tree would give every
# register the slew of one unbuffered net
if {$::env(SLICE_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SLICE_SPEF)
  foreach engine $engines {
    read_spef -path $engine $::env(ENGINE_SPEF)
  }
  report_parasitic_annotation
}

read_vcd -scope idle_ratio_tb/bench/dut $::env(ACTIVITY)
puts "ANNOTATION $window"
report_activity_annotation
puts "POWER $window"
report_power -digits 6
