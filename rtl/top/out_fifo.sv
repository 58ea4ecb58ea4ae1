module out_fifo (
  input  logic         clk_merge,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_taken,
  output logic [8:0]   count,
  output logic         holding,
  output logic         fifo_active,
  output logic         fab_out_valid,
  input  logic         fab_out_ready,
  output logic [255:0] fab_out_data,
  output logic [1:0]   ends_sent
);

  logic         write_phase;
  logic [7:0]   write_row;
  logic [7:0]   read_row;
  logic         read_issue;
  logic         read_pending;
  logic         macro_enable;
  logic [7:0]   macro_row;
  logic [255:0] read_data;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic         take;
  logic         load_if_ready;
  logic         load_if_stalled;

  // single-port macros take a write and a read in alternate cycles
  assign beat_taken = write_phase & beat_valid;
  assign read_issue = ~write_phase & (count != 9'd0) & ~(fab_out_valid & spare_valid);
  assign macro_enable = beat_taken | read_issue;
  assign macro_row = write_phase ? write_row : read_row;

  always_ff @(posedge clk_merge) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      write_row <= '0;
      read_row <= '0;
      count <= '0;
      read_pending <= 1'b0;
    end else begin
      write_phase <= ~write_phase;
      read_pending <= read_issue;
      if (beat_taken) begin
        write_row <= write_row + 8'd1;
        count <= count + 9'd1;
      end
      if (read_issue) begin
        read_row <= read_row + 8'd1;
        count <= count - 9'd1;
      end
    end
  end

  sram_256x128 u_fifo_lo (
    .clk   (clk_merge),
    .ce    (macro_enable),
    .we    (beat_taken),
    .addr  (macro_row),
    .wdata (beat_data[127:0]),
    .rdata (read_data[127:0])
  );

  sram_256x128 u_fifo_hi (
    .clk   (clk_merge),
    .ce    (macro_enable),
    .we    (beat_taken),
    .addr  (macro_row),
    .wdata (beat_data[255:128]),
    .rdata (read_data[255:128])
  );

  // output register, two beats
  // a read is issued only with a free place, so read data is never lost
  assign take = fab_out_valid & fab_out_ready;

  // the load is worked out for both values of fab_out_ready, which then only selects between them at
  // the 256 data registers
  assign load_if_ready = spare_valid | read_pending;
  assign load_if_stalled = ~fab_out_valid & (spare_valid | read_pending);

  always_ff @(posedge clk_merge) begin
    if (!rst_n) begin
      fab_out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      fab_out_valid <= (fab_out_valid & ~fab_out_ready) | spare_valid | read_pending;
      spare_valid <= spare_valid ? (~take | read_pending) : (read_pending & fab_out_valid & ~fab_out_ready);
    end
  end

  always_ff @(posedge clk_merge) begin
    if (read_pending) begin
      spare_data <= read_data;
    end
  end

  always_ff @(posedge clk_merge) begin
    if (fab_out_ready ? load_if_ready : load_if_stalled) begin
      fab_out_data <= spare_valid ? spare_data : read_data;
    end
  end

  // end words leaving, for PAIRS_OUT
  always_ff @(posedge clk_merge) begin
    if (!rst_n) begin
      ends_sent <= '0;
    end else begin
      ends_sent[0] <= take & (fab_out_data[127:125] == 3'd4);
      ends_sent[1] <= take & (fab_out_data[255:253] == 3'd4);
    end
  end

  assign holding = beat_valid | (count != 9'd0) | read_pending | fab_out_valid | spare_valid;
  assign fifo_active = holding | (|ends_sent);

endmodule
