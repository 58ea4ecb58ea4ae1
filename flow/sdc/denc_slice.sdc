set mode $::env(SIGNOFF_MODE)
# merged joins the three modes for the flow's repair sessions, so that a hold repair sees func setup on the
# same paths; sign-off never reads it
if {$mode ni {func shift capture merged}} { error "unknown mode $mode" }
source /opt/signoff/sdc.tcl

set fabric_inputs [get_ports {fab_in_valid fab_in_data* fab_in_tag* fab_in_last fab_out_ready}]
set fabric_outputs [get_ports {fab_in_ready fab_out_valid fab_out_data*}]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set resets [get_ports {core_rst_n axi_rst_n}]

# clocks
if {$mode in {func merged}} {
  create_clock -name clk -period 937 [get_ports clk]
  # the AXI clock gate passes every second clk pulse, as clk_axi_en registered at the pin selects
  create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clk_rst/u_axi_gate/u_icg/GCLK]
}
if {$mode ne "func"} {
  create_clock -name scan_clk_top -period 10000 -waveform {0 5000} [get_ports scan_clk_top]
  create_clock -name scan_clk_eng0 -period 10000 -waveform {2000 7000} [get_ports scan_clk_eng0]
  create_clock -name scan_clk_eng1 -period 10000 -waveform {4000 9000} [get_ports scan_clk_eng1]
  create_clock -name scan_clk_eng2 -period 10000 -waveform {6000 11000} [get_ports scan_clk_eng2]
  create_clock -name scan_clk_eng3 -period 10000 -waveform {8000 13000} [get_ports scan_clk_eng3]
}
if {$mode eq "merged"} {
  # clk_axi would stop scan_clk_top at the AXI gate's output, so the top's scan clock gets a copy there
  create_generated_clock -name scan_clk_top_axi -source [get_ports scan_clk_top] -master_clock scan_clk_top \
    -divide_by 1 -add [get_pins u_clk_rst/u_axi_gate/u_icg/GCLK]
  # test_mode picks one group at every root mux, so no path runs between the groups. They are logically
  # exclusive only, because nothing stops clk in test mode and both toggle up to the muxes; the choice
  # matters for crosstalk alone, which OpenSTA does not model
  set_clock_groups -logically_exclusive -group [get_clocks {clk clk_axi}] -group [get_clocks scan_clk_*]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# modes
# test_mode selects the clock at every root mux and bypasses the reset synchronizers
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # the scan clocks run only in test mode; the engines' views show their scan clock pins
  set_case_analysis 0 [get_ports {scan_clk_top scan_clk_eng*}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
  # scan_en falls a whole scan period ahead of the capture pulses, so capture times it as a constant
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {shift capture}} {
  # in test mode every root mux, the engines' too, selects its scan clock, so clk reaches no register
  set_case_analysis 0 [get_ports clk]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# transition limit of every pin; the engines' timing views carry none on their pins, so without it no repair
# and no check would see a slow edge at an engine input. The flow repairs those nets on the routed database
# (flow/route_fix.tcl), not before: with the limit from placement on, the dispatch paths came out longer and
# the last global route read -172 ps against -36 ps without (runs/slice_tree.rst, seventh run)
if {![info exists ::env(FLOW_STAGE)] || $::env(FLOW_STAGE) ni {floorplan place cts cts_scan cts_shift grt grt_shift grt_eco}} {
  set_max_transition 320 [current_design]
}

# clk: fabric ports and the AXI phase
if {$mode in {func merged}} {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 420 [concat $fabric_inputs [get_ports clk_axi_en]]
  set_input_delay {*}$outside -min 0 [concat $fabric_inputs [get_ports clk_axi_en]]
  set_output_delay {*}$outside -max 380 $fabric_outputs
  set_output_delay {*}$outside -min 0 $fabric_outputs

  set_input_delay {*}$outside -max 420 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 380 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}

# scan ports, once the layout has stitched the chains
set stitched 0
foreach port [get_ports scan_in*] {
  incr stitched [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]
}
set from_functional {}
set to_functional {}
if {$mode eq "merged"} {
  # merged holds these exceptions to the functional clocks, so that shift through the scan ports stays timed
  set from_functional [list -from [get_clocks {clk clk_axi}]]
  set to_functional [list -to [get_clocks {clk clk_axi}]]
}
if {$mode in {func merged} && $stitched} {
  # with scan_en low every scan flop ignores its scan input, so nothing that enters at scan_in is captured
  set_false_path -from [get_ports scan_in*] {*}$to_functional
  # the same holds for the chains' entries into the engines, and for the scan input of every flop here,
  # whose chains cross between clk and clk_axi
  set_false_path {*}$from_functional -through [get_pins u_engine*/scan_in*]
  set_false_path {*}$from_functional -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == SI"]
  # scan_out follows the last flop of each chain in engine 3, which toggles with its function, but nothing
  # outside samples scan_out in func
  set_false_path {*}$from_functional -to [get_ports scan_out*]
}

# clk_axi: AXI4-Lite, half of its period each way
if {$mode in {func merged}} {
  set outside [at_mean_arrival clk_axi]
  set_input_delay {*}$outside -max 937 $axi_inputs
  set_input_delay {*}$outside -min 0 $axi_inputs
  set_output_delay {*}$outside -max 937 $axi_outputs
  set_output_delay {*}$outside -min 0 $axi_outputs
}

# resets
if {$mode in {func merged}} {
  # both resets are asynchronous and reach only the first stage of their reset_sync, so the path is
  # bounded as a wire and carries no hold check
  set_max_delay -ignore_clock_latency 937 -from $resets {*}$to_functional
  set_false_path -hold -from $resets {*}$to_functional
}
if {$mode eq "merged"} {
  # the test budget gives the resets a scan_clk_top arrival, which the clock groups keep away from clk, so
  # they also start at 0 on clk, as the unclocked start of func does
  set_input_delay -clock clk 0 $resets
}

# scan clocks: in test mode the tester drives every input in step with the top's clock, and the chains
# end in engine 3
if {$mode ne "func"} {
  # merged keeps the func budgets beside these
  set beside [expr {$mode eq "merged" ? "-add_delay" : ""}]
  set outside [at_mean_arrival scan_clk_top]
  set test_inputs [concat $fabric_inputs $axi_inputs $resets [get_ports {clk_axi_en scan_in*}]]
  set_input_delay {*}$outside -max 5000 {*}$beside $test_inputs
  set_input_delay {*}$outside -min 0 {*}$beside $test_inputs
  set_output_delay {*}$outside -max 5000 {*}$beside [concat $fabric_outputs $axi_outputs]
  set_output_delay {*}$outside -min 0 {*}$beside [concat $fabric_outputs $axi_outputs]
  set outside [at_mean_arrival scan_clk_eng3]
  set_output_delay {*}$outside -max 5000 {*}$beside [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 {*}$beside [get_ports scan_out*]
}
