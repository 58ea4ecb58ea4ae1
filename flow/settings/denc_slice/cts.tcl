set hold_margin 10
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# the blocks are balanced by their own views' insertion below, since the builder's latency balancing chained 60 buffers ahead of the AXI gate
set cts_args {-no_insertion_delay}
set balance_gates 1
# setup repair on global-route parasitics crashed in its last pass on the slice
set setup_repair_args {-skip_last_gasp}
# incremental routing after repair on global-route wires ran for over 40 minutes on the slice without
# an end, so the slice keeps the repair made with the tree
set grt_repair 0
