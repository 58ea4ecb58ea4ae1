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
  logic             drop_seen;
  logic             good_seen;
  logic [1:0]       ends_seen;
  logic [7:0][1:0]  step;
  logic [7:0][2:0]  carry;
  logic [7:0][31:0] count;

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
      frame_error <= drop_seen | (frame_error & ~error_clear_now);
    end
  end

  // longest pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
      peak_low <= '0;
      peak_high <= '0;
      peak <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        finished[e] <= stat_done[e] ? stat_cycles[e] : 16'd0;
      end
      peak_low <= finished[0] > finished[1] ? finished[0] : finished[1];
      peak_high <= finished[2] > finished[3] ? finished[2] : finished[3];
      peak <= peak_low > peak_high ? peak_low : peak_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_max <= '0;
    end else if (cycles_clear_now || peak > cycles_max) begin
      cycles_max <= peak;
    end
  end

  // events, registered beside the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
      good_seen <= 1'b0;
      ends_seen <= '0;
    end else begin
      drop_seen <= drop_event;
      good_seen <= good_event;
      ends_seen <= ends_sent;
    end
  end

  assign step[0] = {1'b0, drop_seen};
  assign step[1] = {1'b0, good_seen};
  assign step[2] = {1'b0, ends_seen[0]} + {1'b0, ends_seen[1]};
  assign step[3] = {1'b0, engine_extend[0]};
  assign step[4] = {1'b0, engine_extend[1]};
  assign step[5] = {1'b0, engine_extend[2]};
  assign step[6] = {1'b0, engine_extend[3]};
  assign step[7] = {1'b0, &engine_extend};

  // counters in byte segments
  // a segment's carry in comes from the registers below it, not from their sums
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      carry[k][0] = (count[k][7:0] == 8'hFF && step[k] != 2'd0) || (count[k][7:0] == 8'hFE && step[k] == 2'd2);
      for (int b = 1; b < 3; b++) begin
        carry[k][b] = carry[k][b - 1] && count[k][8 * b +: 8] == 8'hFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        count[k][7:0] <= count[k][7:0] + 8'(step[k]);
        for (int b = 1; b < 4; b++) begin
          count[k][8 * b +: 8] <= count[k][8 * b +: 8] + 8'(carry[k][b - 1]);
        end
      end
    end
  end

  assign drop_count = count[0];
  assign pairs_in = count[1];
  assign pairs_out = count[2];
  assign extend_cycles[0] = count[3];
  assign extend_cycles[1] = count[4];
  assign extend_cycles[2] = count[5];
  assign extend_cycles[3] = count[6];
  assign extend_all_cycles = count[7];

endmodule
