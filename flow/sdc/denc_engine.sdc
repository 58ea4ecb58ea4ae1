set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift capture}} { error "unknown mode $mode" }
source /opt/signoff/sdc.tcl

set functional_inputs [get_ports {rst_n load_* inst_ready cfg_*}]
set functional_outputs [get_ports {inst_valid inst_data* stat_*}]

# clocks
if {$mode eq "func"} {
  create_clock -name clk -period 937 [get_ports clk]
  set clock clk
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set clock scan_clk
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# modes
# test_mode selects the clock at the root mux, so each mode times one clock
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # scan_en falls a whole scan period ahead of the capture pulses, so capture times it as a constant
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# port environment
# block views are written without drivers, since a view counts the clock driver into every arc
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival $clock]

# clk: load bus and configuration from top registers, instructions and status to the top; the idle
# chains keep the load port's budget
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 450 [get_ports scan_in*]
  set_input_delay {*}$outside -min 20 [get_ports scan_in*]
  set_output_delay {*}$outside -max 550 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
  set_input_delay {*}$outside -max 450 [get_ports {rst_n load_* cfg_*}]
  set_input_delay {*}$outside -min 20 [get_ports {rst_n load_* cfg_*}]
  set_input_delay {*}$outside -max 400 [get_ports inst_ready]
  set_input_delay {*}$outside -min 20 [get_ports inst_ready]
  set_output_delay {*}$outside -max 600 [get_ports {inst_valid inst_data*}]
  set_output_delay {*}$outside -min 0 [get_ports {inst_valid inst_data*}]
  set_output_delay {*}$outside -max 550 [get_ports stat_*]
  set_output_delay {*}$outside -min 0 [get_ports stat_*]
}

# scan_clk: the neighbouring groups' edges lie 2 to 8 ns from this one
if {$mode ne "func"} {
  set_input_delay {*}$outside -max 8500 [concat $functional_inputs [get_ports scan_in*]]
  set_input_delay {*}$outside -min 2000 [concat $functional_inputs [get_ports scan_in*]]
  set_output_delay {*}$outside -max 8500 [concat $functional_outputs [get_ports scan_out*]]
  set_output_delay {*}$outside -min 0 [concat $functional_outputs [get_ports scan_out*]]
}
