set min_clock_layer M4
set layer_adjustments {M2-M6 0.25}
set route_iterations 64
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
# the engine closes at global route and needs no repair on its routed layout
set eco_steps {}
