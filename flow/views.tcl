source flow/common.tcl

set corner $::env(CORNER)
set ::block_views 1
load_stage final $corner
set ::clock_tree_built 1
read_constraints func

# the view carries arcs for both clock pins, so the root mux is left free and the test clock added
unset_case_analysis [get_ports test_mode]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# extract_parasitics annotates nothing by itself, so the wires are read back from their SPEF; without
# them the model's arcs were the engine's timing without wires (clk to inst_data 382 ps at SS, 519 with)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out/views
write_spef $out/views/${top}_$corner.spef
read_spef $out/views/${top}_$corner.spef
report_parasitic_annotation
write_timing_model -library_name ${top}_$corner -cell_name $top $out/views/${top}_$corner.lib

# the typical session also writes the abstract, with every routing layer of the block obstructed
if {$corner eq "typical"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  foreach name $obstructed_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $out/views/$top.lef
}
