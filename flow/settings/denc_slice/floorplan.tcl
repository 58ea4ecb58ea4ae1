set core_margin 1.08
set min_routing_layer M2
set max_routing_layer M7
set macro_halo 2.16
set tap_distance 25

# engines in a row above the south band, engine 0 to the west
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set engine_channel 10.8

# south band: staging slots in facing pairs in the west half, the output FIFO pair at the east end
set staging_pairs {{u_slot0 u_slot1} {u_slot2 u_slot3}}
set fifo_pair {u_fifo_lo u_fifo_hi}
set staging_channel 43.2
set fifo_channel 43.2
set band_below 10.8

# nothing crosses over the engines east and west, whose obstructions reach M6 and leave only M7, which
# runs north and south; the load bus, the instruction buses and the chains run in this strip
set band_above 32.4

# north strip for the register block beside the AXI pins
set north_strip 12.96

set min_pin_span 24
set pin_groups {
  south {M5 {fab_in_*} {clk core_rst_n} {fab_out_*}}
  north {M5 {clk_axi_en axi_rst_n} {axi_aw* axi_w* axi_b*} {axi_ar* axi_r*}}
  west  {M4 {test_mode scan_en scan_clk_*} {scan_in*} {scan_out*}}
}
