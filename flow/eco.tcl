source flow/common.tcl
source flow/clock.tcl

# repair on the routed and extracted layout, a session for each mode and corner set in eco_steps, then
# one detailed route of the nets that changed; functional hold is judged one corner at a time, since
# with both loaded the AXI clock takes the slow latency up to its gate at the fast corner too
set index $::env(STEP)
set steps $eco_steps
if {![llength $steps]} {
  if {$index == 0} { file copy -force $out/route.odb $out/eco.odb }
  exit
}
if {$index > [llength $steps]} exit
set input [expr {$index == 0 ? "$out/route.odb" : "$out/eco.odb"}]

if {$index == [llength $steps]} {
  read_db $input
  read_libraries slow
  set_dont_use_cells
  source $platform/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  if {[check_antennas -report_file $out/reports/eco_antennas.txt]} {
    repair_antennas
    detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $out/reports/eco_antennas.txt
  }
  write_db $out/eco.odb
  exit
}

lassign [lindex $steps $index] mode corners
read_db $input
read_libraries $corners
set_dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires; nets whose wires an earlier step removed count as unloaded
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_$index.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco_$index.spef
}
set report $out/reports/eco_${index}_$mode.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

proc net_pins {net} {
  set names {}
  foreach pin [$net getITerms] {
    lappend names [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  return [lsort $names]
}

set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# routing moved the gated branches, the root mux's copies and the blocks apart, so each early one is padded
# once more toward the latest, by the routed wires' delays
if {$mode eq "func" && "slow" in $corners && $balance_gates} {
  set means [latency_by_source]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    dict set means [$inst getName] [expr {$arrival + [block_insertion [[$inst getMaster] getName]]}]
    puts [format "clock sources: %-40s block, mean %7.1f" [$inst getName] [dict get $means [$inst getName]]]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {name mean} $means {
    set missing [expr {$target - $mean}]
    if {$missing < 15} continue
    set inst [$block findInst $name]
    set prefix clkeco_[string map {/ _} $name]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pins [list [$inst findITerm CLK]]
      pad_chain [[lindex $pins 0] getNet] $pins [expr {$missing * 0.9}] $prefix
    } elseif {[[$inst getMaster] getName] in $hard_blocks} {
      set pins [list [$inst findITerm clk]]
      pad_chain [[lindex $pins 0] getNet] $pins [expr {$missing * 0.9}] $prefix
    } else {
      set hang [$block findInst clkhang_[string map {/ _} $name]_0]
      if {$hang eq "NULL"} { error "no buffer that hangs the tree of $name" }
      set pins [list [$hang findITerm A]]
      pad_chain [[lindex $pins 0] getNet] $pins [expr {$missing * 0.9}] $prefix
    }
  }
  puts "clock balance: target [format %.1f $target] ps"
}

if {$mode eq "func"} {
  if {"slow" in $corners} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -repair_tns 100 -max_passes $repair_passes {*}$setup_repair_args
  }
}
repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes

# only new and resized cells move, so the other cells keep their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach pin [$net getITerms] {
      if {[dict exists $moved [[$pin getInst] getName]]} { set changed 1; break }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $moved] new, resized or moved cells, $rerouted nets to route again"

# the global router passes over nets that keep their wires; it can't clear a few overflows at pins on M2
# and then ran for over 25 minutes in maze routing, so it stops early and detailed routing settles them
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out/reports/eco_${index}_congestion.rpt
global_connect

report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
write_db $out/eco.odb
