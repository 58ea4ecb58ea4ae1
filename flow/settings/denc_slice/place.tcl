set timing_mode func
set place_density 0.45
set repair_passes 10
set scan_group top
# repair aims under the slew and load limits by this share, since routing adds to the estimates
set slew_margin 10
