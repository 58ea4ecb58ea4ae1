source flow/common.tcl

load_stage pdn slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_constraints $timing_mode

global_placement -timing_driven -density $place_density

# chains by location, then every new cell on the supplies
set ::env(SCAN_CHAINS) [llength [get_ports scan_in*]]
set ::env(SCAN_GROUP) $scan_group
set ::env(SCAN_REPORT) $out/reports/scan_chains.tsv
if {[llength $hard_blocks]} {
  set ::env(SCAN_ENGINE_REPORT) $::env(FLOW_DIR)/[lindex $hard_blocks 0]/reports/scan_chains.tsv
}
source flow/scan/stitch.tcl

# port buffers, then electrical repair; test_mode and scan_en are held in func, which would leave their
# nets unbuffered, so they are freed for this step
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
read_constraints $timing_mode

# setup repair with ideal clocks, ordinary flavors before SLVT
estimate_parasitics -placement
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use_cells
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage place
report_flavors place
write_db $out/place.odb
