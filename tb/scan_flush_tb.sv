`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 24;
  localparam real PERIOD_NS = 10.0;
  localparam real GROUP_STEP_NS = 2.0;
  localparam int MIN_COMPARED = 32;
  localparam int MAX_CYCLES = 4096;

`ifdef SLICE
  localparam int GROUPS = 5;
`else
  localparam int GROUPS = 1;
`endif

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [GROUPS-1:0] scan_clk = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SLICE
  denc_slice dut (
    .clk           (1'b0),
    .core_rst_n    (1'b0),
    .clk_axi_en    (1'b0),
    .axi_rst_n     (1'b0),
    .fab_in_valid  (1'b0),
    .fab_in_data   (256'd0),
    .fab_in_tag    (8'd0),
    .fab_in_last   (1'b0),
    .fab_out_ready (1'b0),
    .axi_awaddr    (12'd0),
    .axi_awvalid   (1'b0),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_wvalid    (1'b0),
    .axi_bready    (1'b0),
    .axi_araddr    (12'd0),
    .axi_arvalid   (1'b0),
    .axi_rready    (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk_top  (scan_clk[0]),
    .scan_clk_eng0 (scan_clk[1]),
    .scan_clk_eng1 (scan_clk[2]),
    .scan_clk_eng2 (scan_clk[3]),
    .scan_clk_eng3 (scan_clk[4]),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  denc_engine dut (
    .clk          (1'b0),
    .scan_clk     (scan_clk[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_n        (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .load_valid   (1'b0),
    .load_beat    (8'd0),
    .load_tag     (8'd0),
    .load_data    (256'd0),
    .inst_ready   (1'b0),
    .cfg_run_en   (1'b0),
    .cfg_cache_en (1'b0)
  );
`endif

  // per-chain stimulus and response, one bit per shift cycle
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  int cycles = 0;

  // one maximal 16-bit LFSR sequence, entered at its own seed in each chain, so that a chain one flop
  // short or long, or fed from its neighbour, shows as a mismatch
  task automatic make_patterns();
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 ^ (16'(chain + 1) * 16'h9e37);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        sent[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  // shift cycle k: the top group's edge at START_NS + k * PERIOD_NS takes scan_in, which changed half a
  // period before; scan_out is sampled 1 ns ahead of the last group's edge, so it shows the last flop
  // after edge k - 1
  localparam real START_NS = 30.0;
  bit shifting = 1'b0;

  for (genvar group = 0; group < GROUPS; group++) begin : clocks
    initial begin
      wait (shifting);
      #(START_NS + GROUP_STEP_NS * group);
      repeat (cycles) begin
        scan_clk[group] = 1'b1;
        #(PERIOD_NS / 2);
        scan_clk[group] = 1'b0;
        #(PERIOD_NS / 2);
      end
    end
  end

  initial begin
    wait (shifting);
    #(START_NS - PERIOD_NS / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD_NS);
    end
  end

  task automatic shift();
    shifting = 1'b1;
    #(START_NS + GROUP_STEP_NS * (GROUPS - 1) - 1.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #(PERIOD_NS);
    end
  endtask

  // the shortest delay at which scan_out repeats scan_in, or its inverse, in every later cycle
  task automatic measure(input int chain);
    bit matched;
    int unknown;
    for (int delay = 0; delay <= cycles - MIN_COMPARED; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        matched = 1'b1;
        for (int cycle = delay; cycle < cycles && matched; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ 1'(polarity))) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          $display("CHAIN %0d length %0d polarity %0s compared %0d", chain, delay, polarity ? "inverted" : "direct",
                   cycles - delay);
          return;
        end
      end
    end
    unknown = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($isunknown(seen[chain][cycle])) begin
        unknown++;
      end
    end
    $display("CHAIN %0d length none unknown_cycles %0d last_bits %b", chain, unknown, seen[chain][cycles-1 -: 16]);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES || cycles < 2 * MIN_COMPARED) begin
      $display("FLUSH ERROR: +cycles=N between %0d and %0d is needed", 2 * MIN_COMPARED, MAX_CYCLES);
      $finish;
    end
    make_patterns();

    // shift mode
    #(PERIOD_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(PERIOD_NS);

    shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain);
    end
    $display("FLUSH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
