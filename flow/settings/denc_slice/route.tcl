set min_clock_layer M4
set layer_adjustments {M2-M7 0.25}
set route_iterations 64
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
# repair sessions after global route, by mode and corners, after a session that pads the clock branches
set eco_steps {{balance slow} {func slow} {func fast} {shift {slow fast}}}
