module merge (
  input  logic              clk,
  input  logic              clk_merge,
  input  logic              rst_n,
  input  logic [3:0]        inst_valid,
  output logic [3:0]        inst_ready,
  input  logic [3:0][127:0] inst_data,
  input  logic [8:0]        fifo_count,
  input  logic              fifo_active,
  input  logic              beat_taken,
  output logic              beat_valid,
  output logic [255:0]      beat_data,
  output logic              merge_active
);

  logic [3:0]   transfer;
  logic         any_transfer;
  logic [127:0] word;
  logic [9:0]   held;
  logic         room;
  logic [3:0]   waiting;
  logic [3:0]   request;
  logic [3:0]   grant;
  logic [1:0]   pointer;
  logic [1:0]   index;
  logic [1:0]   last_grant;
  logic         low_valid;
  logic [127:0] low_word;
  logic         high_valid;
  logic [127:0] high_word;
  logic [127:0] beat_low;

  // word transfer
  // the word is picked by the registered grant alone, so the engines' valid only
  // reaches a few flops
  assign transfer = inst_valid & inst_ready;
  assign any_transfer = |transfer;

  always_comb begin
    word = '0;
    for (int e = 0; e < 4; e++) begin
      word = word | ({128{inst_ready[e]}} & inst_data[e]);
    end
  end

  // beats stored, leaving or waiting for a partner
  // the word in flight is left out: a word granted now either joins it in one beat or, when it is not
  // taken, starts that beat itself, so one free beat serves both
  assign held = {1'b0, fifo_count} + {9'd0, beat_valid} + {9'd0, low_valid};
  assign room = held < 10'd256;

  // requests, registered on the free-running clock so that they also wake the gate
  // a grant on a word that has just left is simply not taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= inst_valid;
    end
  end

  // round robin, starting after the last engine granted
  assign request = waiting & {4{room}};
  assign pointer = last_grant + 2'd1;

  always_comb begin
    grant = '0;
    index = '0;
    for (int k = 3; k >= 0; k--) begin
      index = pointer + 2'(k);
      if (request[index]) begin
        grant = 4'b0001 << index;
      end
    end
  end

  always_ff @(posedge clk_merge) begin
    if (!rst_n) begin
      inst_ready <= '0;
      last_grant <= 2'd3;
    end else begin
      inst_ready <= grant;
      if (grant[0]) begin
        last_grant <= 2'd0;
      end else if (grant[1]) begin
        last_grant <= 2'd1;
      end else if (grant[2]) begin
        last_grant <= 2'd2;
      end else if (grant[3]) begin
        last_grant <= 2'd3;
      end
    end
  end

  // packing
  // a word waits one cycle for a partner, then leaves with a nop above it
  always_ff @(posedge clk_merge) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      low_valid <= any_transfer & ~low_valid;
      beat_valid <= low_valid | (beat_valid & ~beat_taken);
    end
  end

  always_ff @(posedge clk_merge) begin
    low_word <= word;
  end

  always_ff @(posedge clk_merge) begin
    if (low_valid) begin
      high_valid <= any_transfer;
      high_word <= word;
      beat_low <= low_word;
    end
  end

  assign beat_data = {{128{high_valid}} & high_word, beat_low};

  assign merge_active = (|waiting) | (|inst_ready) | low_valid | fifo_active;

endmodule
