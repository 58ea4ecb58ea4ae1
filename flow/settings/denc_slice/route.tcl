set min_clock_layer M4
set layer_adjustments {M2-M7 0.25}
set route_iterations 64
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
# after global route the branches below the root mux are balanced again on routed delays, then setup, slew
# and hold are repaired in func at the slow corner, in rounds, each measured by a new global route, and hold
# in the merged mode at the fast corner is reported. A hold step there and one more func round after it
# (the fifth run's trial d, runs/slice_tree.rst) took func setup at SS from -26.1 to -281.2 ps and merged
# hold at FF to -84.2 ps, so the fast corner keeps the hold repair made with the tree
set eco_steps {
  {balance func slow}
  {repair func slow}
  {repair func slow}
  {repair func slow}
  {report merged fast}
}

# clock pins' slew at the slow corner on global-route wires that the typical corner's 60 ps allows
set clock_slew_limit 52

# scale of the platform's M3 wire figures for the repair after global route; with the figures fitted to
# extraction the first round saw one setup miss where global route showed 203 (runs/slice_tree.rst)
set estimate_detour 1.5
