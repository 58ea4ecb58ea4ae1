source flow/common.tcl
source flow/clock.tcl

load_stage grt {slow}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $route_iterations \
  -drc_report_iter_step 5 -verbose 1

# diodes where the routed nets still break the antenna rule, then the touched nets again
if {[check_antennas -report_file $out/reports/route_antennas.txt]} {
  repair_antennas
  detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $route_iterations \
    -verbose 1
  check_antennas -report_file $out/reports/route_antennas.txt
}
write_db $out/route.odb
