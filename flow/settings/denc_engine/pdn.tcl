set rail_width 0.018

# M6 straps are the block's supply pins, which the slice meets with M7 straps
set grid_pin_layers {M6}

# the pitch puts a strap pair just outside the halo of each memory column, where the memory clock
# buffers stand; at 5.4 um the west buffers sat 3 um from the nearest strap on a one-sided rail
set straps {
  M5 {0.12 0.072 5.184 3.78}
  M6 {0.288 0.096 5.4 0.513}
}
set cut_pitches {}

# each memory draws about 7 mA, which three pairs of shared straps bring down through too few V5 cuts,
# so the memories get wider straps of their own at half the pitch, joined to M6
set macro_grids {
  fakeram7_128x64 {M4 M5 M6}
}
set macro_straps {
  fakeram7_128x64 {M5 {0.216 0.072 2.7 0.6}}
}
