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
set core_area [expr {($cell_area * $area_growth + $macro_area) / $target_utilization}]

proc find_macros {patterns} {
  set found {}
  foreach pattern $patterns {
    set matches {}
    foreach inst $::macros {
      if {[string match *$pattern/* [$inst getName]]} { lappend matches $inst }
    }
    if {![llength $matches]} { error "no macro matches $pattern" }
    lappend found {*}[lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $matches]
  }
  return $found
}

proc column_height {insts} {
  set height 0.0
  foreach inst $insts {
    set height [expr {$height + [[$inst getMaster] getHeight] / 1e3}]
  }
  return $height
}

set west [find_macros $west_column]
set east [find_macros $east_column]
if {[llength $west] + [llength $east] != [llength $macros]} {
  error "[llength $macros] macros, of which [expr {[llength $west] + [llength $east]}] are in the columns"
}

# height is the taller column or the square, whichever is greater; the top edge lies on a multiple of
# 4.32 um, common to the 0.27 um rows and the 0.048 um M4 tracks, so that macros stacked from it keep
# their pins on track
set step 4.32
set site 0.054
set core_x $core_margin
set core_y $core_margin
set height [expr {max([column_height $west], [column_height $east], sqrt($core_area))}]
set core_top [expr {ceil(($core_y + $height) / $step - 1e-6) * $step}]
set height [expr {$core_top - $core_y}]
set width [expr {ceil($core_area / $height / ($site * 2)) * $site * 2}]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$aspect > $max_aspect} { error "aspect $aspect over $max_aspect" }

set core_right [expr {$core_x + $width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_x $core_y $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set report [open $out/reports/floorplan_size.txt w]
puts $report [format "standard cells  %10.1f um2 (synthesized)" $cell_area]
puts $report [format "growth          %10.2f" $area_growth]
puts $report [format "macros          %10.1f um2 (%d)" $macro_area [llength $macros]]
puts $report [format "utilization     %10.2f" $target_utilization]
puts $report [format "core            %10.2f x %.2f um" $width $height]
puts $report [format "aspect          %10.2f" $aspect]
close $report

# macro columns from the top edge, pins facing the logic between them
proc stack {insts x orientation} {
  set y $::core_top
  foreach inst $insts {
    set y [expr {$y - [[$inst getMaster] getHeight] / 1e3}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}
stack $west $core_x MY
stack $east [expr {$core_right - [[[lindex $east 0] getMaster] getWidth] / 1e3}] R0

# taps against latch-up, rows cut around the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_flavors 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_flavors 0] -halo_width_x $macro_halo -halo_width_y $macro_halo

place_level_pins

write_db $out/floorplan.odb
