source flow/common.tcl
source flow/clock.tcl

# global routing moves the gated branches, the root mux's copies and the blocks apart, so each early one
# is padded once more toward the latest on global-route delays, in a session for each step of eco_steps,
# and the last session routes the whole layout globally again for the detailed router
set index $::env(STEP)
if {$index > [llength $eco_steps]} exit
if {$index == [llength $eco_steps]} {
  read_db $out/grt.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out/reports/eco_congestion.rpt
  write_db $out/grt.odb
  exit
}
# the constraints set a global named mode, so the step's mode has a name of its own
lassign [lindex $eco_steps $index] step_mode corners
if {$step_mode ne "balance"} { error "unknown step $step_mode in eco_steps" }

read_db $out/grt.odb
read_libraries $corners
set_dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out/reports/eco_${index}_congestion_before.rpt
estimate_parasitics -global_routing
set report $out/reports/eco_${index}_$step_mode.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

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
  } elseif {[[$inst getMaster] getName] in $hard_blocks} {
    set pins [list [$inst findITerm clk]]
  } else {
    set hang [$block findInst clkhang_[string map {/ _} $name]_0]
    if {$hang eq "NULL"} { error "no buffer that hangs the tree of $name" }
    set pins [list [$hang findITerm A]]
  }
  pad_chain [[lindex $pins 0] getNet] $pins [expr {$missing * 0.9}] $prefix
}
puts "clock balance: target [format %.1f $target] ps"
detailed_placement
check_placement -verbose
write_db $out/grt.odb
