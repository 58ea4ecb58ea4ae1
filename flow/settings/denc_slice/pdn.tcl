set rail_width 0.018
# M9 straps are the supply pins; the bumps land on them
set grid_pin_layers {M9}
set straps {
  M5 {0.12 0.072 5.4 0.300}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.192 10.8 2.0}
  M8 {1.6 0.8 25.0 5.0}
  M9 {1.6 0.8 25.0 5.0}
}

# default via arrays on V6 and V8 break the cut spacing rules
set cut_pitches {
  M7 0.078
  M9 0.114
}
set macro_grids {
  fakeram7_256x256 {M4 M5}
  fakeram_256x128 {M4 M5}
  denc_engine {M6 M7}
}
