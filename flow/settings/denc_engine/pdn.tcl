set rail_width 0.018

# M6 straps are the block's supply pins, which the slice meets with M7 straps
set grid_pin_layers {M6}
set straps {
  M5 {0.12 0.072 5.4 0.300}
  M6 {0.288 0.096 5.4 0.513}
}
set cut_pitches {}
set macro_grids {
  fakeram7_128x64 {M4 M5}
}
