set rail_width 0.018
# M9 straps are the supply pins; the bumps land on them
set grid_pin_layers {M9}

# M7 has twelve strap pitches to an engine pitch (110.92 um block and 10.808 um channel, 121.728 um), with
# a pair centred on each engine's middle, because the drop analysis feeds every block pin at its middle:
# engine 0's middle lies at 56.564 um, 1.08 um of core margin plus an offset of 4.396 um plus five pitches
# of 10.144 um plus 0.368 um to the pair's centre. The pitch is not a whole number of M7 tracks (158.5),
# so every other pair sits half a track off the track grid.
# M8 and M9 carry power only and are thin in the sign-off's extraction (0.4 ohm a square), so their straps
# are as wide as M8 allows, at the wide-metal spacing of 1.0 um.
set straps {
  M5 {0.12 0.072 5.4 0.300}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.192 10.144 4.396}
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
