# worst setup and hold at the engines' data inputs in the slice, on the routed slice and a sign-off
# run's extraction, with the engine views that FLOW_DIR holds (scripts/engine_inputs.sh)
source flow/common.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1
load_stage final $corner
read_spef $::env(SPEF)
read_constraints $::env(MODE)
set_propagated_clock [all_clocks]
set pins {}
foreach pin [get_pins u_engine*/*] {
  if {[get_property $pin direction] ne "input"} continue
  if {[regexp {/(clk|scan_clk.*)$} [get_full_name $pin]]} continue
  lappend pins $pin
}
if {![llength $pins]} { error "no engine data inputs found" }
puts "engine data inputs: [llength $pins]"
report_checks -path_delay max -to $pins -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -to $pins -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -to $pins -fields {slew cap} -digits 1
