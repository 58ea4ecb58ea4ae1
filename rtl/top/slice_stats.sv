module slice_stats (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       stat_busy,
  input  logic [3:0]       stat_extend,
  input  logic [3:0]       stat_done,
  input  logic [3:0][15:0] stat_cycles,
  input  logic             drop_event,
  input  logic             good_event,
  input  logic [1:0]       ends_sent,
  input  logic             error_clear,
  input  logic             cycles_clear,
  output logic [3:0]       engine_busy,
  output logic [3:0]       engine_extend,
  output logic [3:0]       engine_done,
  output logic             frame_error,
  output logic [31:0]      drop_count,
  output logic [31:0]      pairs_in,
  output logic [31:0]      pairs_out,
  output logic [15:0]      cycles_max,
  output logic [3:0][31:0] extend_cycles,
  output logic [31:0]      extend_all_cycles
);

  logic [3:0][15:0] finished;
  logic [15:0]      peak_low;
  logic [15:0]      peak_high;
  logic [15:0]      peak;
  logic             error_clear_seen;
  logic             cycles_clear_seen;
  logic             error_clear_now;
  logic             cycles_clear_now;

  // engine status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= '0;
      engine_extend <= '0;
      engine_done <= '0;
    end else begin
      engine_busy <= stat_busy;
      engine_extend <= stat_extend;
      engine_done <= stat_done;
    end
  end

  // clears from the axi domain last two clk cycles, so act on their first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_clear_seen <= 1'b0;
      cycles_clear_seen <= 1'b0;
    end else begin
      error_clear_seen <= error_clear;
      cycles_clear_seen <= cycles_clear;
    end
  end

  assign error_clear_now = error_clear & ~error_clear_seen;
  assign cycles_clear_now = cycles_clear & ~cycles_clear_seen;

  // frame error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= drop_event | (frame_error & ~error_clear_now);
    end
  end

  // longest pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
      peak_low <= '0;
      peak_high <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        finished[e] <= stat_done[e] ? stat_cycles[e] : 16'd0;
      end
      peak_low <= finished[0] > finished[1] ? finished[0] : finished[1];
      peak_high <= finished[2] > finished[3] ? finished[2] : finished[3];
    end
  end

  assign peak = peak_low > peak_high ? peak_low : peak_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_max <= '0;
    end else if (cycles_clear_now || peak > cycles_max) begin
      cycles_max <= peak;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      pairs_in <= '0;
      pairs_out <= '0;
      extend_cycles <= '0;
      extend_all_cycles <= '0;
    end else begin
      drop_count <= drop_count + 32'(drop_event);
      pairs_in <= pairs_in + 32'(good_event);
      pairs_out <= pairs_out + 32'(ends_sent[0]) + 32'(ends_sent[1]);
      for (int e = 0; e < 4; e++) begin
        extend_cycles[e] <= extend_cycles[e] + 32'(engine_extend[e]);
      end
      extend_all_cycles <= extend_all_cycles + 32'(&engine_extend);
    end
  end

endmodule
