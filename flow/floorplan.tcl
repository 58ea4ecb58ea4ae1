source flow/common.tcl

read_platform_lefs
read_libraries slow
read_verilog $out/synth.v
link_design $top
read_constraints $timing_mode

# core size from the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
proc find_macros {patterns} {
  set found {}
  foreach pattern $patterns {
    set matches {}
    foreach inst $::macros {
      set name [$inst getName]
      if {[string match *$pattern $name] || [string match *$pattern/* $name]} { lappend matches $inst }
    }
    if {![llength $matches]} { error "no macro matches $pattern" }
    lappend found {*}[lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $matches]
  }
  return $found
}

# the level's plan sizes the core and places its macros
source flow/plan/$level.tcl

set core_right [expr {$core_x + $width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_x $core_y $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set report [open $out/reports/floorplan_size.txt w]
puts $report [format "standard cells  %10.1f um2 (synthesized)" $cell_area]
puts $report [format "macros          %10.1f um2 (%d)" $macro_area [llength $macros]]
puts $report [format "core            %10.2f x %.2f um" $width $height]
puts $report [format "utilization     %10.2f (synthesized cells and macros)" [expr {($cell_area + $macro_area) / ($width * $height)}]]
close $report

place_plan_macros

# taps against latch-up, rows cut around the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_flavors 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_flavors 0] -halo_width_x $macro_halo -halo_width_y $macro_halo

place_level_pins

# scan flops replace plain ones once the core is sized from the synthesized area
source flow/scan/replace.tcl

write_db $out/floorplan.odb
