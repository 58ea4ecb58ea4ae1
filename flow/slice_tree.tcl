source flow/common.tcl
source flow/clock.tcl

load_stage place {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_constraints $timing_mode
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strong [[ord::get_db] findMaster [lindex $clock_buffers end]]

proc point {pin} {
  return [lrange [$pin getAvgXY] 1 2]
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [point $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]]
}

proc loads {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend pins $pin }
  }
  return $pins
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a buffer at a point, fed from a net, driving the given pins on a new clock net
proc tap {net pins name x y {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} { set master $::strong }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    set inst [$pin getInst]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $output
    $inst setDoNotTouch $fixed
  }
  place_at $buffer $x $y
  return $output
}

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# memories off the tree while it is built, on a leaf near them after
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin [$pin getNet]
  $pin disconnect
}

# buffers that placement repair put on clock nets ahead of the gates, the mux and the engines
set ahead {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set pin [$inst findITerm CLK]
  } elseif {[string match *u_clk_mux/* [$inst getName]] && [string match AO21* [$master getName]]} {
    set pin [$inst findITerm A1]
  } elseif {[$master getName] in $hard_blocks} {
    set pin [$inst findITerm clk]
  } else {
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend ahead [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
}
if {[llength $ahead]} {
  remove_buffers {*}[lsort -unique $ahead]
}

# root mux, select and scan clock gates
set mux ""
foreach inst [$block getInsts] {
  if {[string match *u_clk_mux/* [$inst getName]] && [string match AO21* [[$inst getMaster] getName]]} {
    if {$mux ne ""} { error "two root muxes: [$mux getName] and [$inst getName]" }
    set mux $inst
  }
}
if {$mux eq ""} { error "no root mux" }
set select [[[$mux findITerm A2] getNet] getFirstOutput]
set test_gate [[[$mux findITerm B] getNet] getFirstOutput]
if {$select eq "NULL" || $test_gate eq "NULL"} { error "root mux inputs without drivers" }
set select [$select getInst]
set test_gate [$test_gate getInst]
set core_net [[$mux findITerm Y] getNet]

# branches below the mux: each clock gate with its registers, and the free registers in groups by region
set gates {}
set free {}
foreach pin [loads $core_net] {
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free $pin
  }
}
if {![llength $gates] || ![llength $free]} { error "no gated or free branch below the root mux" }

set engine_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} { lappend engine_names [$inst getName] }
}
set engine_pins [lmap name [lsort $engine_names] { [$block findInst $name] findITerm clk }]
if {[llength $engine_pins] != 4} { error "[llength $engine_pins] engine clock pins, not four" }
# the engine row's middle line: registers in the channels between engines join the nearer group
set engine_bottom ""
set engine_top 0
foreach name $engine_names {
  set box [[$block findInst $name] getBBox]
  set engine_top [expr {max($engine_top, [$box yMax])}]
  set engine_bottom [expr {$engine_bottom eq "" ? [$box yMin] : min($engine_bottom, [$box yMin])}]
}
set engine_middle [expr {($engine_bottom + $engine_top) / 2}]

# free registers south of the engine row's middle and north of it are separate branches, each cut in
# halves east and west while wider than free_group_width um
set groups [list [lmap pin $free { expr {[lindex [point $pin] 1] < $engine_middle ? $pin : [continue]} }] \
  [lmap pin $free { expr {[lindex [point $pin] 1] >= $engine_middle ? $pin : [continue]} }]]
set free_groups {}
while {[llength $groups]} {
  set groups [lassign $groups group]
  if {![llength $group]} continue
  set xs [lsort -integer [lmap pin $group { lindex [point $pin] 0 }]]
  if {[lindex $xs end] - [lindex $xs 0] > $free_group_width * $units} {
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    lappend groups [lmap pin $group { expr {[lindex [point $pin] 0] < $middle ? $pin : [continue]} }] \
      [lmap pin $group { expr {[lindex [point $pin] 0] >= $middle ? $pin : [continue]} }]
  } else {
    lappend free_groups $group
  }
}

# each gate and each free group's buffer at the centre of its registers, the mux at the centre of all
set branches {}
set all_sinks $free
foreach gate $gates {
  set sinks [loads [[$gate findITerm GCLK] getNet]]
  lappend all_sinks {*}$sinks
  place_at $gate {*}[centroid $sinks]
  dict set branches [$gate getName] [list [$gate findITerm CLK] $sinks]
  puts "clock structure: [$gate getName] at [centroid $sinks] for [llength $sinks] registers"
}
set index 0
foreach group $free_groups {
  set name clkcore_free$index
  tap $core_net $group $name {*}[centroid $group]
  set buffer [$block findInst $name]
  dict set branches $name [list [$buffer findITerm A] $group]
  puts "clock structure: $name at [centroid $group] for [llength $group] registers"
  incr index
}
lassign [centroid $all_sinks] mux_x mux_y
place_at $mux $mux_x $mux_y
place_at $select [expr {$mux_x - $units}] $mux_y
place_at $test_gate [expr {$mux_x + $units}] $mux_y
puts "clock structure: root mux at $mux_x $mux_y for [llength $all_sinks] registers"

# the builder makes each branch's leaves, below its gate or buffer
set branch_nets {}
dict for {name branch} $branches {
  set inst [$block findInst $name]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  lappend branch_nets [[[$inst findITerm $output] getNet] getName]
}
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
# the builder clones the driver of a net whose loads lie in clusters far apart, unless it is fixed; with the
# fabric input pins spread over the staging span it split the south free branch's buffer in two, and the
# copy hung on the trunk beside the branches. The gates and free buffers are fixed while it runs
set branch_heads [lmap name [dict keys $branches] { $block findInst $name }]
foreach inst $branch_heads { $inst setPlacementStatus FIRM }
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers -sink_clustering_enable {*}$leaf_args \
  -dont_use_dummy_load -no_insertion_delay -clk_nets $branch_nets
foreach inst $branch_heads { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} { error "clock structure: the builder cloned [$inst getName]" }
}

# the builder puts its buffers on the points of an H-tree over each branch's box, and legalizing moves those
# that land on a memory to the memory's edge: on the ninth run's tree stage they stood up to 86 um from the
# centroid of their loads (a third-level buffer of the south free branch at x 80 um for 14 lockup latches at
# x 3 um, the stage branch's west half driven from x 146 um, the edge of staging slot 2), and the routed
# clock-slew repair then put 25 buffers beside such far loads, 40 to 110 ps each, which the balance padded
# every branch to. Each of the builder's buffers moves to the centroid of its loads, the deepest level first,
# so that each level follows the one below it; the first level stands beside its gate or free buffer, since
# the dispatch gate (ICGx1) then drove 72 um of wire to it, 112 ps from the branch's entry to its output
proc builder_levels {net depth} {
  foreach pin [loads $net] {
    set inst [$pin getInst]
    if {![string match clkbuf_* [$inst getName]]} continue
    dict set ::builder_depth $inst $depth
    builder_levels [[$inst findITerm Y] getNet] [expr {$depth + 1}]
  }
}
proc move_builder_buffers {branch_nets} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set ::builder_depth {}
  foreach name $branch_nets { builder_levels [$block findNet $name] 0 }
  set moved 0
  set farthest 0.0
  foreach entry [lsort -integer -decreasing -index 1 [lmap {inst depth} $::builder_depth { list $inst $depth }]] {
    lassign $entry inst depth
    set master [$inst getMaster]
    if {$depth == 0} {
      set head [[[$inst findITerm A] getNet] getFirstOutput]
      lassign [[$head getInst] getLocation] x y
      set x [expr {$x + [[[$head getInst] getMaster] getWidth]}]
    } else {
      lassign [centroid [loads [[$inst findITerm Y] getNet]]] x y
      set x [expr {$x - [$master getWidth] / 2}]
      set y [expr {$y - [$master getHeight] / 2}]
    }
    lassign [$inst getLocation] x0 y0
    set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $units}]
    if {$distance < 2} continue
    set farthest [expr {max($farthest, $distance)}]
    place_at $inst $x $y
    incr moved
  }
  detailed_placement
  puts "clock structure: [dict size $::builder_depth] builder buffers, $moved moved to their loads' centroid, farthest [format %.1f $farthest] um"
}
move_builder_buffers $branch_nets

# the top's trunk beside the mux, then to every branch the same number of buffers, spaced evenly on its
# way, so that each branch's entry sees the same stages
set trunk_net [tap $core_net [loads $core_net] clkcore_trunk [expr {$mux_x + 2 * $units}] $mux_y]
set farthest 0
dict for {name branch} $branches {
  lassign [point [lindex $branch 0]] x y
  set farthest [expr {max($farthest, abs($x - $mux_x) + abs($y - $mux_y))}]
}
set stages [expr {max(1, int(ceil(double($farthest) / $units / $distribution_step)))}]
dict for {name branch} $branches {
  lassign [point [lindex $branch 0]] x1 y1
  set net $trunk_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage + 1) / ($stages + 1)}]
    set net [tap $net [list [lindex $branch 0]] clkdist_[string map {/ _} $name]_$stage \
      [expr {round($mux_x + ($x1 - $mux_x) * $fraction)}] [expr {round($mux_y + ($y1 - $mux_y) * $fraction)}]]
  }
}
puts "clock structure: $stages buffers from the trunk to each of [dict size $branches] branches, farthest [expr {$farthest / $units}] um"

# clk from the port: a root buffer below the engine row's centre, one buffer for each engine pair, and
# the mux's functional input on the root's net
set clk_net [[$block findBTerm clk] getNet]
lassign [centroid $engine_pins] row_x row_y
set row_y [expr {$row_y - $root_below_row * $units}]
lassign [port_point clk] port_x port_y
set port_net [tap $clk_net [loads $clk_net] clkroot_port $port_x [expr {$port_y + 2 * $units}]]
set root_net [tap $port_net [loads $port_net] clkroot $row_x $row_y]
foreach pair {{0 1} {2 3}} side {west east} {
  set pins [lmap index $pair { lindex $engine_pins $index }]
  lassign [centroid $pins] x y
  tap $root_net $pins clkroot_$side $x $row_y
}

# the top's scan clock to its gate beside the mux, a buffer every scan_clock_step um
set scan_net [[$block findBTerm scan_clk_top] getNet]
set gate_pin [$test_gate findITerm A]
if {[$gate_pin getNet] ne $scan_net} {
  set gate_pin [$test_gate findITerm B]
}
if {[$gate_pin getNet] ne $scan_net} { error "the scan clock gate is not on scan_clk_top" }
lassign [port_point scan_clk_top] x0 y0
set x1 [expr {$mux_x + $units}]
set y1 $mux_y
set count [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $units / $scan_clock_step)))}]
set net $scan_net
for {set index 0} {$index < $count} {incr index} {
  set fraction [expr {double($index) / $count}]
  set net [tap $net [list $gate_pin] clktest_top_$index [expr {round($x0 + ($x1 - $x0) * $fraction)}] \
    [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
}

# the engines' scan clocks run up to 460 um from the same edge and are padded to the top's latency, so the
# top's must not arrive before the farthest engine's buffered wire: a delay at the port makes it lag
set lag [expr {int(round($scan_top_lag / 20.0))}]
set net $scan_net
set first [[$block findInst clktest_top_0] findITerm A]
for {set index 0} {$index < $lag} {incr index} {
  set net [tap $net [list $first] clktest_lag_$index $x0 $y0 [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]]
}
puts "clock structure: scan clock to the mux through $count buffers, $lag more at the port"

# each memory gets its own buffer, fed from the net above the builder's leaf buffer nearest to its clock
# pin; a buffer of the structure that drives registers is no leaf here, since the net above it is the
# trunk's (two slot memories of the last routed slice hung there, 200 ps ahead of their branch)
foreach {pin net} $macro_clocks {
  lassign [point $pin] x y
  set best ""
  set best_distance 1e12
  foreach leaf [clock_leaf_drivers $net] {
    if {![string match clkbuf_* [[$leaf getInst] getName]]} continue
    lassign [[$leaf getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no clock leaf for [[$pin getInst] getName]" }
  set leaf_inst [$best getInst]
  set name clkmacro_[string map {/ _} [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_inst findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  place_at $buffer [expr {($x + [lindex [$leaf_inst getLocation] 0]) / 2}] $y
}

# estimates from here on with the wire figures fitted to the routed slice's extraction
set_wire_rc -clock -layer M5
set_wire_rc -clock {*}$estimate_rc(clock)
set_wire_rc -signal -layer M3
set_wire_rc -signal {*}$estimate_rc(signal)

detailed_placement

# one root mux, and the structure above the leaves, which repair must neither clone, move nor buffer:
# its cells stay fixed, and the nets they drive while the electrical repair runs, since the trims below
# edit them; supplies first, since global connection skips a cell marked so (the last routed slice had a
# register of the south free group in the channel between engines 2 and 3 hung on the trunk's net, where
# the clock-net repair then buffered it)
global_connect
proc structure_cell {inst} {
  set name [$inst getName]
  return [expr {$inst eq $::mux || [string match clkroot* $name] || [string match clkcore_* $name] \
    || [string match clkdist_* $name]}]
}
proc structure_nets {fixed} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![structure_cell $inst]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { [$pin getNet] setDoNotTouch $fixed }
    }
  }
}
foreach inst [$block getInsts] {
  if {[structure_cell $inst]} { $inst setDoNotTouch 1 }
}

# the select cells now stand at the mux, far from their drivers; test_mode and scan_en are held in func,
# which would leave their nets unrepaired, so they are freed for this step
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
structure_nets 1
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
structure_nets 0
read_constraints $timing_mode
# no clock-net repair for long wires here: on the last routed slice it put a buffer into the dispatch
# branch's tree below its second level, which then reached 10 of its leaves 90 ps after the rest

# every load of the structure's nets is a structure cell, a gate or a free branch's buffer: a register
# there would take the trunk's early clock
proc stray_loads {net} {
  set stray {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkcore_free* [$inst getName]]} continue
    if {[structure_cell $inst] || [string match clktrim* [$inst getName]]} {
      lappend stray {*}[stray_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend stray [$inst getName]
    }
  }
  return $stray
}
set stray [stray_loads $trunk_net]
if {[llength $stray]} { error "clock structure: [llength $stray] loads on the trunk: [lrange $stray 0 9]" }
detailed_placement

# port budgets follow the built tree; the SDC chooses their reference register, the one nearest the mean
# clock arrival, when it is read, so the wires are estimated before it (design review C20)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $timing_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc report_branches {} {
  dict for {name branch} $::branches {
    puts [format "clock structure: %-32s entry %6.1f ps, registers %6.1f ps" $name \
      [mean_arrival [list [lindex $branch 0]]] [mean_arrival [lindex $branch 1]]]
  }
}
report_branches

# a few buffers at the entry of each branch whose leaves lead the latest by over trim_threshold ps, in
# rounds, since a buffer's delay depends on where it lands
for {set round 0} {$round < 3} {incr round} {
  set latest 0.0
  dict for {name branch} $branches {
    set latest [expr {max($latest, [mean_arrival [lindex $branch 1]])}]
  }
  set trimmed 0
  dict for {name branch} $branches {
    set missing [expr {$latest - [mean_arrival [lindex $branch 1]]}]
    set count [expr {int(round($missing / $trim_stage))}]
    if {$missing < $trim_threshold || !$count} continue
    lassign [point [lindex $branch 0]] x y
    set net [[lindex $branch 0] getNet]
    for {set stage 0} {$stage < $count} {incr stage} {
      set net [tap $net [list [lindex $branch 0]] clktrim${round}_[string map {/ _} $name]_$stage $x $y \
        [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]]
    }
    puts "clock structure: $name trimmed by $count buffers for [format %.1f $missing] ps"
    incr trimmed
  }
  detailed_placement
  estimate_parasitics -placement
  if {!$trimmed} break
}
report_branches

# the top's registers meet the engines' at their mean, by a delay in the one trunk that lags: the top's
# below the mux, or the engines' below the root; the buffers stand together at the trunk's start
for {set round 0} {$round < 4} {incr round} {
  set own [own_register_latency]
  set sum 0.0
  foreach pin $engine_pins {
    set arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
    set sum [expr {$sum + $arrival + [block_insertion [[[$pin getInst] getMaster] getName]]}]
  }
  set inside [expr {$sum / [llength $engine_pins]}]
  set missing [expr {$own - $inside}]
  puts [format "clock structure: top registers %.1f ps, engine registers %.1f ps" $own $inside]
  if {abs($missing) < 10} break
  if {$missing > 0} {
    set pins [lmap inst {clkroot_west clkroot_east} { [$block findInst $inst] findITerm A }]
    set anchor [$block findInst clkroot]
  } else {
    set pins [list [[$block findInst clkcore_trunk] findITerm A]]
    set anchor $mux
  }
  lassign [$anchor getLocation] x y
  set net [[lindex $pins 0] getNet]
  set count [expr {max(1, int(round(abs($missing) * 0.8 / $trim_stage)))}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set master [expr {$stage == $count - 1 ? [lindex $clock_buffers end] : "BUFx4_ASAP7_75t_L"}]
    set net [tap $net $pins clktrunk${round}_$stage $x $y [[ord::get_db] findMaster $master]]
  }
  detailed_placement
  estimate_parasitics -placement
}
report_branches

align_port_registers 20 60
detailed_placement
estimate_parasitics -placement
report_clock_skew > $out/reports/cts_tree.txt
report_register_latency $out/reports/cts_latency.txt
report_clock_latency -include_internal_latency >> $out/reports/cts_tree.txt
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
report_checks -path_delay min -group_path_count 5 -format end >> $out/reports/cts.txt
report_clock_skew >> $out/reports/cts.txt
report_flavors cts
set stray [stray_loads $trunk_net]
if {[llength $stray]} { error "clock structure: [llength $stray] loads on the trunk: [lrange $stray 0 9]" }
write_db $out/cts.odb
