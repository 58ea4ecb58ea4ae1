set rail_width 0.018
# M9 straps are the supply pins; the bumps land on them
set grid_pin_layers {M9}

# M7 has twelve strap pitches to an engine pitch (113.616 um block and 10.8 um channel), with a pair
# astride each engine's middle, because the drop analysis feeds every block pin at its middle.
# M8 and M9 carry power only and are thin in the sign-off's extraction (0.4 ohm a square), so their straps
# are as wide as M8 allows, at the wide-metal spacing of 1.0 um.
set straps {
  M5 {0.12 0.072 5.4 0.300}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.192 10.368 4.624}
  M8 {2.0 1.0 6.25 5.0}
  M9 {2.0 1.0 6.25 5.0}
}

# default via arrays on V6 and V8 break the cut spacing rules
set cut_pitches {
  M7 0.078
  M9 0.114
}

# straps stop inside the 2.16 um keep-out, so that the rail along its edge gets vias
set grid_halo 1.08
set macro_grids {
  fakeram7_256x256 {M4 M5}
  fakeram_256x128 {M4 M5}
  denc_engine {M6 M7}
}
