source flow/common.tcl

load_stage place {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_constraints $timing_mode

# the tree on M5, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -dont_use_dummy_load
repair_clock_nets
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $timing_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin 20 -max_passes $repair_passes
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
report_checks -path_delay min -group_path_count 5 -format end >> $out/reports/cts.txt
report_clock_skew >> $out/reports/cts.txt
write_db $out/cts.odb
