set view_stage place
set obstructed_layers {M1 M2 M3 M4 M5 M6}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
