set min_clock_layer M4
set layer_adjustments {M2-M7 0.25}
set route_iterations 64
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
# after global route only the clock branches are padded by the routed delays; repair on global-route
# parasitics reroutes each net it touches, which took over ten minutes for its first repeaters here
set eco_steps {{balance slow}}
