source flow/common.tcl
source flow/clock.tcl

load_stage cts {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_constraints $timing_mode
set_propagated_clock [all_clocks]

foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out/reports/grt_congestion.rpt -verbose

# repair on global-route parasitics, with the routes kept up to date
estimate_parasitics -global_routing
report_stage grt_before_repair
if {$grt_repair} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -repair_tns 100 -max_passes $repair_passes {*}$setup_repair_args
  repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_repair.rpt
}

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage grt
report_checks -path_delay min -group_path_count 5 -format end >> $out/reports/grt.txt
report_flavors grt
write_db $out/grt.odb
