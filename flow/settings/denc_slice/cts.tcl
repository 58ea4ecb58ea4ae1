set hold_margin 10
# fanout limit for the electrical repair after the tree and after global route: the routed slice of
# 166e6a2 missed setup by 148 ps through one BUFx3 that drove a fetch-slot select to 51 multiplexers
# (304 ps of its 948 ps path)
set max_fanout 20
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# the blocks are balanced by their own views' insertion below, since the builder's latency balancing chained 60 buffers ahead of the AXI gate
set cts_args {-no_insertion_delay}
set balance_gates 1
# setup repair on global-route parasitics crashed in its last pass on the slice
set setup_repair_args {-skip_last_gasp}
# incremental routing after repair on global-route wires ran for over 40 minutes on the slice without
# an end, so the slice keeps the repair made with the tree
set grt_repair 0

# the slice's own tree (flow/slice_tree.tcl): the clk root buffer stands this far below the engines' clock
# pins, in the strip between the band and the engine row, and the top's scan clock gets a buffer this
# often on its way from the west edge to the root mux
set root_below_row 6
set scan_clock_step 60
set scan_top_lag 250
set free_group_width 480
set distribution_step 120
# leaves of the builder: at most 16 registers within 30 um; the routed slice of 166e6a2 gave 83.5 ps of
# clock slew at TT (limit 60) on a leaf of 10 registers spread over 60 by 30 um in u_fab_rx
set leaf_args {-sink_clustering_size 16 -sink_clustering_max_diameter 30}
# a branch whose registers lead the latest by this much gets buffers of about trim_stage ps each at its
# entry
set trim_threshold 15
set trim_stage 25

# wire resistance (kohm/um) and capacitance (fF/um) for estimates after the tree, fitted to the extraction
# of the routed slice of 95a438a net by net (runs/rc_calibration.rst); the platform's M3 figures read the
# slice's signal capacitance 29% low
array set estimate_rc {
  signal {-resistance 2.89e-02 -capacitance 1.99e-01}
  clock {-resistance 1.93e-02 -capacitance 1.37e-01}
}

# the hold repair after the tree (flow/hold.tcl) times func, shift and capture together, so that it sees
# the functional setup of the paths it delays
set hold_mode merged
