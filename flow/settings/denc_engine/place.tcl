set timing_mode func
set place_density 0.55
set repair_passes 10
set scan_group denc_engine
