set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
foreach stage {synth floorplan pdn place views} {
  if {[file exists flow/settings/$level/$stage.tcl]} { source flow/settings/$level/$stage.tcl }
}
set_thread_count $::env(THREADS)
file mkdir $out/reports

proc read_platform_lefs {} {
  global platform vt_flavors macro_masters hard_blocks
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach block $hard_blocks {
    read_lef $::env(FLOW_DIR)/$block/views/$block.lef
  }
}

# one session may hold several corners; a block view is written from one alone
proc read_libraries {corners} {
  global lib_dir vt_flavors macro_masters hard_blocks
  set kit_corner {slow SS typical TT fast FF}
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $kit_corner $corner]
    foreach flavor $vt_flavors {
      foreach group {SEQ AO INVBUF OA SIMPLE} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*] {
          if {[string match *_250407* $file]} continue
          read_liberty -corner $corner $file
        }
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    foreach block $hard_blocks {
      read_liberty -corner $corner $::env(FLOW_DIR)/$block/views/${block}_$corner.lib
    }
  }
}

proc set_dont_use_cells {} {
  foreach pattern $::dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc read_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc flow/sdc/$::level.sdc
}

proc load_stage {stage corners} {
  read_db $::out/$stage.odb
  read_libraries $corners
  set_dont_use_cells
  source $::platform/setRC.tcl
}

proc report_stage {stage} {
  set file $::out/reports/$stage.txt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_checks -path_delay max -group_path_count 30 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}

# pins by side, each group in its own span of the edge in bus order, spans in proportion to the pins
proc place_level_pins {} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {[$core xMin] / 1e3}]
  set y0 [expr {[$core yMin] / 1e3}]
  set width [expr {[$core dx] / 1e3}]
  set height [expr {[$core dy] / 1e3}]
  set edges [dict create south [list bottom $x0 $width] north [list top $x0 $width] \
    west [list left $y0 $height] east [list right $y0 $height]]
  set horizontal_layers {}
  set vertical_layers {}
  set taken {}
  foreach {side spec} $::pin_groups {
    lassign [dict get $edges $side] region start length
    if {[info exists ::pin_edge_span($side)]} {
      lassign $::pin_edge_span($side) start end
      set length [expr {$end - $start}]
    }
    set layer [lindex $spec 0]
    if {$side in {south north}} { lappend vertical_layers $layer } else { lappend horizontal_layers $layer }

    set groups {}
    set total 0
    foreach group [lrange $spec 1 end] {
      set names {}
      foreach pattern $group {
        set matches {}
        foreach port [get_ports $pattern] { lappend matches [get_full_name $port] }
        foreach name [lsort -dictionary $matches] {
          if {$name ni $taken} { lappend names $name }
          lappend taken $name
        }
      }
      lappend groups $names
      incr total [expr {max([llength $names], $::min_pin_span)}]
    }

    foreach names $groups {
      set span [expr {$length * max([llength $names], $::min_pin_span) / double($total)}]
      set_io_pin_constraint -pin_names $names -group -order \
        -region $region:[format %.3f $start]-[format %.3f [expr {$start + $span}]]
      set start [expr {$start + $span}]
    }
  }
  place_pins -hor_layers [lsort -unique $horizontal_layers] -ver_layers [lsort -unique $vertical_layers] \
    -min_distance 2 -min_distance_in_tracks
}

proc report_flavors {stage} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} continue
    if {[string match TAPCELL* $master]} continue
    dict incr counts $flavor
    incr total
  }
  set report [open $::out/reports/${stage}_flavors.txt w]
  puts $report [format "%-6s %8d" cells $total]
  dict for {flavor count} $counts {
    puts $report [format "%-6s %8d %6.1f%%" ${flavor}VT $count [expr {100.0 * $count / $total}]]
  }
  close $report
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  if {$slvt > $::max_slvt_share * $total} {
    error "SLVT share [format %.1f [expr {100.0 * $slvt / $total}]]% over [expr {100 * $::max_slvt_share}]%"
  }
}
