`timescale 1ns/1ps
module xcheck_tb;

  localparam int WATCH_CYCLES = 200;

  // clk starts high, so every clock gate stays closed until its enable is first sampled
  reg clk = 1'b1;
  reg core_rst_n = 1'b0;
  reg clk_axi_en = 1'b0;
  reg axi_rst_n = 1'b0;
  wire fab_in_ready;
  wire fab_out_valid;
  wire [255:0] fab_out_data;
  wire axi_awready;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  wire [23:0] scan_out;

  denc_slice dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .clk_axi_en    (clk_axi_en),
    .axi_rst_n     (axi_rst_n),
    .fab_in_valid  (1'b0),
    .fab_in_ready  (fab_in_ready),
    .fab_in_data   (256'd0),
    .fab_in_tag    (8'd0),
    .fab_in_last   (1'b0),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (1'b1),
    .fab_out_data  (fab_out_data),
    .axi_awaddr    (12'd0),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_araddr    (12'd0),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_clk_top  (1'b0),
    .scan_clk_eng0 (1'b0),
    .scan_clk_eng1 (1'b0),
    .scan_clk_eng2 (1'b0),
    .scan_clk_eng3 (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  always begin
    #0.468;
    clk = 1'b0;
    #0.469;
    clk = 1'b1;
  end

  always @(posedge clk) begin
    clk_axi_en <= ~clk_axi_en;
  end

  wire [6:0] controls = {fab_in_ready, fab_out_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};

  integer reset_cycles;
  integer edges;
  integer unknown_edges;
  integer last_unknown;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    edges = 0;
    unknown_edges = 0;
    last_unknown = -1;

    // both resets from time 0, released together after reset_cycles clk periods
    #(0.937 * reset_cycles + 0.3);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // both domains leave reset by the 4th edge of their clock after the rise, clk_axi's being every other clk edge
    repeat (10) @(posedge clk);
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      edges = edges + 1;
      if ($isunknown(controls)) begin
        unknown_edges = unknown_edges + 1;
        last_unknown = edges;
        if (unknown_edges <= 5) begin
          $display("unknown at %0.3f ns: fab_in_ready %b fab_out_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   $realtime, fab_in_ready, fab_out_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid);
        end
      end
    end
    if (unknown_edges == 0) begin
      $display("XCHECK PASS: reset of %0d clk cycles, control outputs known in all %0d cycles after it", reset_cycles,
               WATCH_CYCLES);
    end else begin
      $display("XCHECK FAIL: reset of %0d clk cycles, control outputs unknown in %0d of %0d cycles after it (last %0d)",
               reset_cycles, unknown_edges, WATCH_CYCLES, last_unknown);
    end
    $finish;
  end

endmodule
