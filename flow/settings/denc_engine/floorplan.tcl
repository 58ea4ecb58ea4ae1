set target_utilization 0.54

# the core is sized before scan, the tree and repair, which were seen to add 20 to 30% of cell area
set area_growth 1.30
set max_aspect 1.5

# height over width; engines stand in a row at the slice, so they are taller than wide
set core_aspect 1.2
set core_margin 1.08
set min_routing_layer M2
set max_routing_layer M6
set macro_halo 2.16
set tap_distance 25

set west_column {u_bucket u_ref_bank*}
set east_column {u_tgt_bank*}

set pin_groups {
  south {M5 {load_valid load_beat* load_tag* load_data*} {clk scan_clk rst_n} {inst_ready inst_valid inst_data*}}
  north {M5 {cfg_*} {stat_*}}
  west  {M4 {test_mode scan_en scan_in*}}
  east  {M4 {scan_out*}}
}
