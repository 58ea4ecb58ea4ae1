source flow/common.tcl

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set corners $::env(CORNER)
set ::clock_tree_built 1
load_stage final $corners

# constraints by mode, with every corner loaded so that each port budget is taken from the register
# nearest the mean arrival at all of them, then written out with the measured values in place
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  foreach corner $corners {
    read_spef -corner $corner $handoff/${top}_$corner.spef
  }
  read_constraints $mode
  write_sdc -no_timestamp -digits 4 $handoff/${top}_$mode.sdc
  exit
}

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${top}_$corners.spef
# the model sees the wires only once they are read back
read_spef $handoff/${top}_$corners.spef
report_parasitic_annotation

# timing model, with test_mode free so that the functional and the scan clock pins both get arcs
# the level's SDC is not read here: a model counts an input's driving cell into every arc of the clock
# pin it drives, and the slice's AXI clock, generated on an internal pin, would hide its registers
foreach port [get_ports {clk scan_clk*}] {
  set name [get_name $port]
  create_clock -name $name -period [expr {$name eq "clk" ? $clock_period : 10000}] $port
}
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# a model gives each input's setup and hold as one value, at the edge that the session sets on the input
# (design review C23), so one model is written at each edge of the kit's slew grid up to the 320 ps limit,
# on every data input at once, and flow/view_edges.py joins them into tables over the input's transition;
# the clock pins keep ideal edges
set edges {5 10 20 40 80 160 320}
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|scan_clk.*)$} [get_name $port]]} { lappend data_inputs $port }
}
file mkdir $handoff/edges
set models {}
foreach edge $edges {
  set_input_transition $edge $data_inputs
  set model $handoff/edges/${top}_${corners}_$edge.lib
  write_timing_model -library_name ${top}_$corners -cell_name $top $model
  lappend models $edge=$model
}
puts [exec python3 flow/view_edges.py $handoff/${top}_$corners.lib {*}$models]
set_input_transition 0 $data_inputs

if {$corners ne "typical"} { exit }

# netlists, with and without the cells that have supply pins only (fill, decap, taps)
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {!$signal_pins} { lappend physical_only [$master getName] }
}
set physical_only [lsort -unique $physical_only]
write_verilog -remove_cells $physical_only $handoff/$top.v
write_verilog -include_pwr_gnd $handoff/${top}_physical.v

# abstract, with every routing and supply layer of the level obstructed
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set top_layer [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer $grid_pin_layers {
  set top_layer [expr {max($top_layer, [[$tech findLayer $layer] getRoutingLevel])}]
}
foreach layer [$tech getLayers] {
  set routing_level [$layer getRoutingLevel]
  if {$routing_level < 1 || $routing_level > $top_layer} continue
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
