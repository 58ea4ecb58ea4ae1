module eng_ctrl (
  input  logic         clk_root,
  input  logic         scan_en,
  input  logic         rst_n,
  output logic         clk_gated,
  input  logic         port_load_valid,
  input  logic [7:0]   port_load_beat,
  input  logic         load_ref_write,
  input  logic         load_tgt_write,
  input  logic [6:0]   load_row,
  input  logic         pair_start,
  input  logic         target_loaded,
  input  logic         index_ref_read,
  input  logic [6:0]   index_ref_row,
  input  logic         index_bucket_enable,
  input  logic         index_bucket_write,
  input  logic [6:0]   index_bucket_row,
  input  logic [63:0]  index_bucket_wdata,
  input  logic         verify_ref_read,
  input  logic [6:0]   verify_row_low,
  input  logic [6:0]   verify_row_high,
  input  logic         scan_bucket_read,
  input  logic [6:0]   scan_bucket_row,
  input  logic [3:0]   scan_tgt_read,
  input  logic [6:0]   scan_tgt_row,
  input  logic [3:0]   extend_tgt_read,
  input  logic [27:0]  extend_tgt_row,
  input  logic [3:0]   extend_ref_read,
  input  logic [27:0]  extend_ref_row,
  input  logic         extending,
  output logic [3:0]   ref_enable,
  output logic         ref_write,
  output logic [27:0]  ref_row,
  input  logic [255:0] ref_rdata,
  output logic [3:0]   tgt_enable,
  output logic         tgt_write,
  output logic [27:0]  tgt_row,
  input  logic [255:0] tgt_rdata,
  output logic         bucket_enable,
  output logic         bucket_write,
  output logic [6:0]   bucket_row,
  output logic [63:0]  bucket_wdata,
  input  logic [63:0]  bucket_rdata,
  output logic [255:0] ref_data,
  output logic [255:0] tgt_data,
  output logic [63:0]  bucket_data,
  output logic         scan_start,
  input  logic         inst_valid,
  input  logic         inst_ready,
  input  logic [2:0]   inst_opcode,
  output logic         stat_busy,
  output logic         stat_extend,
  output logic         stat_done,
  output logic [15:0]  stat_cycles
);

  logic       end_transfer;
  logic [3:0] ref_read;
  logic [3:0] tgt_read;
  logic [3:0] ref_read_q;
  logic [3:0] tgt_read_q;
  logic       bucket_read_q;
  logic       target_seen;
  logic       scan_started;
  logic [15:0] cycle_count;

  // root clock gate, open for a pair and through reset
  clock_gate u_clock_gate (
    .clk         (clk_root),
    .enable      (~rst_n | stat_busy),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // bank ports, requests of one bank never meet; the late probe row takes the last select
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ref_read[bank] = index_ref_read | verify_ref_read | extend_ref_read[bank];
      if (load_ref_write) begin
        ref_row[7*bank +: 7] = load_row;
      end else if (index_ref_read) begin
        ref_row[7*bank +: 7] = index_ref_row;
      end else if (extend_ref_read[bank]) begin
        ref_row[7*bank +: 7] = extend_ref_row[7*bank +: 7];
      end else begin
        ref_row[7*bank +: 7] = (bank < 2) ? verify_row_low : verify_row_high;
      end
      tgt_read[bank] = scan_tgt_read[bank] | extend_tgt_read[bank];
      tgt_row[7*bank +: 7] = ({7{load_tgt_write}} & load_row) |
                             ({7{scan_tgt_read[bank]}} & scan_tgt_row) |
                             ({7{extend_tgt_read[bank]}} & extend_tgt_row[7*bank +: 7]);
    end
  end

  assign ref_enable = ref_read | {4{load_ref_write}};
  assign ref_write = load_ref_write;
  assign tgt_enable = tgt_read | {4{load_tgt_write}};
  assign tgt_write = load_tgt_write;
  assign bucket_enable = index_bucket_enable | scan_bucket_read;
  assign bucket_write = index_bucket_write;
  assign bucket_row = ({7{index_bucket_enable}} & index_bucket_row) | ({7{scan_bucket_read}} & scan_bucket_row);
  assign bucket_wdata = index_bucket_wdata;

  // read data registered at the macros' outputs, held until the bank is read again
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      ref_read_q <= 4'b0000;
      tgt_read_q <= 4'b0000;
      bucket_read_q <= 1'b0;
    end else begin
      ref_read_q <= ref_read;
      tgt_read_q <= tgt_read;
      bucket_read_q <= bucket_enable & ~bucket_write;
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (ref_read_q[bank]) begin
        ref_data[64*bank +: 64] <= ref_rdata[64*bank +: 64];
      end
      if (tgt_read_q[bank]) begin
        tgt_data[64*bank +: 64] <= tgt_rdata[64*bank +: 64];
      end
    end
    if (bucket_read_q) begin
      bucket_data <= bucket_rdata;
    end
  end

  // sequencing: the first window is read once the target is in, the scan issues after the index
  assign scan_start = target_seen & ~scan_started;

  always_ff @(posedge clk_gated) begin
    if (!rst_n || pair_start) begin
      target_seen <= 1'b0;
      scan_started <= 1'b0;
    end else begin
      if (target_loaded) begin
        target_seen <= 1'b1;
      end
      if (scan_start) begin
        scan_started <= 1'b1;
      end
    end
  end

  // status
  assign end_transfer = inst_valid & inst_ready & (inst_opcode == 3'd4);

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
      stat_done <= 1'b0;
    end else begin
      if (port_load_valid && port_load_beat == 8'd0) begin
        stat_busy <= 1'b1;
      end else if (end_transfer) begin
        stat_busy <= 1'b0;
      end
      stat_done <= end_transfer;
    end
  end

  // cycle count from the port cycle of beat 0, which is two edges before pair_start takes effect
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      stat_cycles <= 16'd0;
      stat_extend <= 1'b0;
    end else begin
      cycle_count <= pair_start ? 16'd2 : cycle_count + 16'd1;
      if (end_transfer) begin
        stat_cycles <= cycle_count;
      end
      stat_extend <= extending;
    end
  end

endmodule
