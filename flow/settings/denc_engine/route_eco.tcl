# the engine closes at global route, so its routed repair is the closing rounds alone: hold in every mode at
# every corner that sign-off judges, measured after the route, with the floor that flat timing across the
# levels needs inside a block
set route_eco_steps {}
set close_modes {func shift capture}
set close_corners {slow typical fast}
set close_hold_floor 5
set close_balance_corners {}
set close_balance_limit 25
set close_rounds 1
set close_fix_mode func
set close_fix_corner fast
set close_fix_actions {pin_hold}

# the repair, as at the slice (flow/settings/denc_slice/route_eco.tcl)
array set estimate_rc {
  signal {-resistance 2.89e-02 -capacitance 1.99e-01}
  clock {-resistance 1.93e-02 -capacitance 1.37e-01}
}
set fix_hold_margin 10
set fix_hold_cells {
  {HB1xp67_ASAP7_75t_R 15 29}
  {HB2xp67_ASAP7_75t_R 23 47}
  {HB3xp67_ASAP7_75t_R 32 66}
  {HB4xp67_ASAP7_75t_R 41 87}
}
set fix_pin_hold_setup_corner slow
set fix_pin_hold_guard 20
set fix_pin_hold_skip_clocks {}
set fix_pin_hold_cover 1.3
set fix_pin_hold_skip_inputs 0
