set timing_mode func
set place_density 0.45
set repair_passes 10
set scan_group top
