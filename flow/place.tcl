source flow/common.tcl

load_stage pdn slow
read_constraints $timing_mode

global_placement -timing_driven -density $place_density

# port buffers, then electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# setup repair with ideal clocks, ordinary flavors before SLVT
estimate_parasitics -placement
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use_cells
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
report_flavors place
write_db $out/place.odb
