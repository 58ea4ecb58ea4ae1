source flow/common.tcl
source flow/clock.tcl

load_stage place {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_constraints $timing_mode
set block [ord::get_db_block]

# the tree builder gives memories a macro tree of their own, far from the registers that drive them, so
# their clock pins are taken off the tree while it is built and given a leaf of the register tree after
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin [$pin getNet]
  $pin disconnect
}

# buffers that placement repair put ahead of the clock gates, blocks and the root mux would stay in the
# tree unbalanced
set ahead {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set pin [$inst findITerm CLK]
  } elseif {$balance_gates && [string match *clk_mux/* [$inst getName]] && [string match AO21* [$master getName]]} {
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

# the tree on M5, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers -sink_clustering_enable \
  -dont_use_dummy_load {*}$cts_args

# each memory gets its own buffer, fed from the net above the leaf buffer nearest to its clock pin, so
# that it sees the insertion of the registers around it
foreach {pin net} $macro_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf [clock_leaf_drivers $net] {
    lassign [[$leaf getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no clock leaf for [[$pin getInst] getName]" }
  set leaf_inst [$best getInst]
  set feed [[$leaf_inst findITerm A] getNet]
  set name clkmacro_[string map {/ _} [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [[$leaf_inst getMaster] getName]] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation [expr {($x + [lindex [$leaf_inst getLocation] 0]) / 2}] $y
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $timing_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$balance_gates} {
  balance_gates
  detailed_placement
  estimate_parasitics -placement
  align_port_registers 20 60
  detailed_placement
  estimate_parasitics -placement
}
if {[llength $hard_blocks]} {
  balance_blocks
  balance_blocks 0
}
report_clock_skew > $out/reports/cts_tree.txt
report_register_latency $out/reports/cts_latency.txt
report_clock_latency -include_internal_latency >> $out/reports/cts_tree.txt
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
report_checks -path_delay min -group_path_count 5 -format end >> $out/reports/cts.txt
report_clock_skew >> $out/reports/cts.txt
report_flavors cts
write_db $out/cts.odb
