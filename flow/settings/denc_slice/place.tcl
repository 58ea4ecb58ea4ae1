set timing_mode func
set place_density 0.45
set repair_passes 10
set scan_group top
# repair aims under the slew and load limits by this share, since routing adds to the estimates
set slew_margin 10
# the top group's lockup latches hang on the top's tree below the root mux, so that they share its
# registers' latency in shift instead of leading them by the whole tree
set scan_top_latch_net clk_core
