set timing_mode func
set place_density 0.62
set repair_passes 10
