proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

set engine_insts [find_macros $engines]
set staging_insts {}
foreach pair $staging_pairs { lappend staging_insts [find_macros $pair] }
set fifo_insts [find_macros $fifo_pair]
if {[llength $engine_insts] + 2 * [llength $staging_insts] + [llength $fifo_insts] != [llength $macros]} {
  error "[llength $macros] macros, not all of them in the plan"
}

# the engine row sets the width, the band, the engines and the north strip the height
lassign [master_size [lindex $engine_insts 0]] engine_width engine_height
lassign [master_size [lindex $staging_insts 0 0]] slot_width slot_height
lassign [master_size [lindex $fifo_insts 0]] fifo_width fifo_height
set count [llength $engine_insts]
set row_width [expr {$count * $engine_width + ($count - 1) * $engine_channel}]
set band_width [expr {[llength $staging_insts] * (2 * $slot_width + $staging_channel) + 2 * $fifo_width + $fifo_channel}]
if {$band_width > $row_width} { error "south band of $band_width um wider than the engine row" }

set step 4.32
set core_x $core_margin
set core_y $core_margin
set band_height [expr {$band_below + max($slot_height, $fifo_height) + $band_above}]
set engine_y [expr {ceil(($core_y + $band_height) / $step) * $step}]
set core_top [expr {ceil(($engine_y + $engine_height + $north_strip) / $step) * $step}]
set height [expr {$core_top - $core_y}]

# the test pins stand beside the south band, since no wire can run east from the edge over engine 0
set pin_edge_span(west) [list $core_y $engine_y]

# blocks are placed on the 0.048 um grid of their M5 pins, rows on 0.054 um sites
set row_x [expr {ceil($core_x / 0.048 - 1e-6) * 0.048}]
set width [expr {ceil(($row_x - $core_x + $row_width) / 0.108 - 1e-6) * 0.108}]
set core_right [expr {$core_x + $width}]

proc place_plan_macros {} {
  global engine_insts staging_insts fifo_insts
  set x $::row_x
  foreach inst $engine_insts {
    place_macro -macro_name [$inst getName] -location [list $x $::engine_y] -orientation R0
    $inst setPlacementStatus FIRM
    set x [expr {$x + $::engine_width + $::engine_channel}]
  }

  # each pair faces across its channel: the west slot mirrored, pins east, the east slot pins west
  set x $::core_x
  set y [expr {$::core_y + $::band_below}]
  foreach pair $staging_insts {
    lassign $pair west east
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $::slot_width + $::staging_channel}]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $::slot_width}]
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
  }

  lassign $fifo_insts west east
  set x [expr {$::core_right - $::fifo_width}]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
  set x [expr {$x - $::fifo_channel - $::fifo_width}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# The fabric input pins stand one by one on the south edge between the two staging channels, from the west
# pair's write pins to the east pair's, in bus order. Placed as one group, place_pins packed the 267 pins at
# two M5 tracks into 25 um, and the fabric data registers, the hold buffers of their input paths and the
# cells added at them crowded into that corner of the band, where the routed repair's nets detoured about
# 300 um (runs/slice_eighth_run.rst). The other groups stay as place_level_pins places them.
set spread_pins {fab_in_*}
set last_pair [expr {[llength $staging_insts] - 1}]
set spread_span [list [expr {$core_x + $slot_width}] \
  [expr {$core_x + $last_pair * (2 * $slot_width + $staging_channel) + $slot_width + $staging_channel}]]
rename place_level_pins place_level_pins_grouped
proc place_level_pins {} {
  place_level_pins_grouped
  set names {}
  foreach pattern $::spread_pins {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  set names [lsort -dictionary -unique $names]
  lassign $::spread_span start end
  # M5 tracks lie at 0.012 + k * 0.048 um; each pin is 0.024 by 0.084 um at the edge, as place_pins draws it
  set pitch [expr {($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set track [expr {round(($start + ($index + 0.5) * $pitch - 0.012) / 0.048)}]
    set x [format %.3f [expr {0.012 + $track * 0.048}]]
    place_pin -pin_name $name -layer M5 -location [list $x 0.042] -pin_size {0.024 0.084}
    incr index
  }
  puts "floorplan: [llength $names] pins of $::spread_pins spread over [format %.1f $start] to [format %.1f $end] um, [format %.2f $pitch] um apart"
}
