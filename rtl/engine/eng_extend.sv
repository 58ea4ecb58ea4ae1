module eng_extend #(
  parameter int EXTEND_BYTES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_start,
  input  logic         scan_start,
  input  logic         decision_valid,
  input  logic         decision_hit,
  input  logic         decision_run,
  input  logic [11:0]  decision_position,
  input  logic [7:0]   decision_block,
  input  logic [7:0]   decision_byte,
  input  logic [15:0]  decision_backward,
  input  logic [4:0]   pending,
  input  logic [255:0] tgt_data,
  input  logic [255:0] ref_data,
  output logic [3:0]   tgt_read,
  output logic [27:0]  tgt_row,
  output logic [3:0]   ref_read,
  output logic [27:0]  ref_row,
  output logic         start_valid,
  output logic         start_copy,
  output logic [4:0]   start_backward,
  output logic [11:0]  start_address,
  output logic [12:0]  start_here_distance,
  output logic [7:0]   start_byte,
  output logic         done_valid,
  output logic [12:0]  done_length,
  output logic         done_end,
  output logic         restart_valid,
  output logic [11:0]  restart_position,
  output logic [127:0] restart_window,
  output logic         extending
);

  localparam int WIDTH = EXTEND_BYTES;
  localparam int TARGET_BYTES = (WIDTH > 16) ? WIDTH : 16;

  // reference chunks start at 16 (k + 1) + WIDTH c, so their low address bits are known zeros
  localparam int REF_ZERO_BITS = (WIDTH % 16 == 0) ? 4 : (WIDTH % 8 == 0) ? 3 : (WIDTH % 4 == 0) ? 2 :
                                 (WIDTH % 2 == 0) ? 1 : 0;
  localparam logic [12:0] REF_ADDRESS_MASK = 13'h1FFF << REF_ZERO_BITS;

  function automatic logic [3:0] span_banks(input logic [4:0] offset);
    logic [3:0] banks;
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] distance;
      distance = 2'(bank) - offset[4:3];
      banks[bank] = (8 * int'(distance)) < (int'(offset[2:0]) + WIDTH);
    end
    return banks;
  endfunction

  function automatic logic [27:0] span_rows(input logic [11:3] word);
    logic [27:0] rows;
    for (int bank = 0; bank < 4; bank++) begin
      rows[7*bank +: 7] = word[11:5] + 7'(2'(bank) < word[4:3]);
    end
    return rows;
  endfunction

  logic        start;
  logic [4:0]  backward_limit;
  logic [4:0]  backward;
  logic [11:0] target_room;
  logic [11:0] reference_room;
  logic [11:0] first_room;

  logic        active;
  logic        copy_mode;
  logic [7:0]  run_byte;
  logic [12:0] copy_start;
  logic [12:0] next_tgt_address;
  logic [12:0] next_ref_address;
  logic [11:0] issue_remaining;

  logic        chunk_issue;
  logic        chunk_copy;
  logic [12:0] chunk_tgt_address;
  logic [12:0] chunk_ref_address;
  logic [11:0] chunk_remaining;

  logic        x1_valid;
  logic [12:0] x1_base;
  logic [4:0]  x1_ref_offset;
  logic [11:0] x1_remaining;
  logic        x2_valid;
  logic [12:0] x2_base;
  logic [4:0]  x2_ref_offset;
  logic [4:0]  x2_limit;
  logic        x3_valid;
  logic [12:0] x3_base;
  logic [12:0] x3_length_base;
  logic [4:0]  x3_limit;
  logic        x4_valid;
  logic        x4_found;
  logic [4:0]  x4_match;
  logic [12:0] x4_base;
  logic [12:0] x4_length_base;
  logic        found;
  logic [12:0] next_cursor;

  logic [11:0] cursor;
  logic        restart_pending;
  logic        r1_valid;
  logic        r2_valid;

  logic [4:0]  align_offset;
  logic [8*TARGET_BYTES-1:0] tgt_aligned_next;
  logic [8*WIDTH-1:0]        ref_aligned_next;
  logic [8*TARGET_BYTES-1:0] tgt_aligned;
  logic [8*WIDTH-1:0]        ref_aligned;
  logic [WIDTH-1:0]          chunk_equal;
  logic [4:0]                chunk_match;

  // backward extension into pending literals
  assign start = decision_valid & (decision_hit | decision_run);

  always_comb begin
    if (decision_run || decision_block == 8'd0) begin
      backward_limit = 5'd0;
    end else if (pending > 5'd16) begin
      backward_limit = 5'd16;
    end else begin
      backward_limit = pending;
    end
  end

  always_comb begin
    backward = 5'd16;
    for (int j = 15; j >= 0; j--) begin
      if (!decision_backward[j] || 5'(j) >= backward_limit) begin
        backward = 5'(j);
      end
    end
  end

  // room beyond the verified 16 bytes
  assign target_room = 12'd4080 - decision_position;
  assign reference_room = 12'd4080 - {decision_block, 4'b0000};
  assign first_room = (decision_hit && reference_room < target_room) ? reference_room : target_room;

  // chunk issue
  assign found = x4_valid & x4_found;
  assign chunk_issue = start | (active & ~found & (issue_remaining >= 12'(WIDTH)));
  assign chunk_copy = start ? decision_hit : copy_mode;
  assign chunk_tgt_address = start ? ({1'b0, decision_position} + 13'd16) : next_tgt_address;
  assign chunk_ref_address = start ? (({5'b00000, decision_block} + 13'd1) << 4) : next_ref_address;
  assign chunk_remaining = start ? first_room : (issue_remaining - 12'(WIDTH));

  always_comb begin
    tgt_read = 4'b0000;
    tgt_row = span_rows(chunk_tgt_address[11:3]);
    ref_read = 4'b0000;
    ref_row = span_rows(chunk_ref_address[11:3]);
    if (restart_pending) begin
      tgt_read = 4'b1111;
      tgt_row = span_rows(cursor[11:3]);
    end else if (chunk_issue) begin
      tgt_read = span_banks(chunk_tgt_address[4:0]);
      if (chunk_copy) begin
        ref_read = span_banks(chunk_ref_address[4:0] & REF_ADDRESS_MASK[4:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (found) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      copy_mode <= decision_hit;
      run_byte <= decision_byte;
      copy_start <= {1'b0, decision_position} - 13'(backward);
    end
    if (chunk_issue) begin
      next_tgt_address <= chunk_tgt_address + 13'(WIDTH);
      next_ref_address <= (chunk_ref_address + 13'(WIDTH)) & REF_ADDRESS_MASK;
      issue_remaining <= chunk_remaining;
    end
  end

  // start report to emit
  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      start_copy <= decision_hit;
      start_backward <= backward;
      start_address <= {decision_block, 4'b0000} - 12'(backward);
      start_here_distance <= 13'd4096 + {1'b0, decision_position} - {1'b0, decision_block, 4'b0000};
      start_byte <= decision_byte;
    end
  end

  // chunk pipeline: bank read, bank data, aligned, compared
  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
      x4_valid <= 1'b0;
    end else begin
      x1_valid <= chunk_issue & ~found;
      x2_valid <= x1_valid & ~found;
      x3_valid <= x2_valid & ~found;
      x4_valid <= x3_valid & ~found;
    end
  end

  always_ff @(posedge clk) begin
    x1_base <= chunk_tgt_address;
    x1_ref_offset <= chunk_ref_address[4:0] & REF_ADDRESS_MASK[4:0];
    x1_remaining <= chunk_remaining;
    x2_base <= x1_base;
    x2_ref_offset <= x1_ref_offset;
    x2_limit <= (x1_remaining < 12'(WIDTH)) ? x1_remaining[4:0] : 5'(WIDTH);
    x3_base <= x2_base;
    x3_length_base <= x2_base - copy_start;
    x3_limit <= x2_limit;
    x4_found <= chunk_match != 5'(WIDTH);
    x4_match <= chunk_match;
    x4_base <= x3_base;
    x4_length_base <= x3_length_base;
  end

  // aligners, shared with the restart window
  assign align_offset = r2_valid ? cursor[4:0] : x2_base[4:0];

  eng_aligner #(
    .OUT_BYTES (TARGET_BYTES),
    .ZERO_BITS (0)
  ) u_tgt_aligner (
    .data    (tgt_data),
    .offset  (align_offset),
    .aligned (tgt_aligned_next)
  );

  eng_aligner #(
    .OUT_BYTES (WIDTH),
    .ZERO_BITS (REF_ZERO_BITS)
  ) u_ref_aligner (
    .data    (ref_data),
    .offset  (x2_ref_offset),
    .aligned (ref_aligned_next)
  );

  always_ff @(posedge clk) begin
    if (x2_valid || r2_valid) begin
      tgt_aligned <= tgt_aligned_next;
    end
    if (x2_valid && copy_mode) begin
      ref_aligned <= ref_aligned_next;
    end
  end

  // compare, bytes past the room count as mismatches
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      chunk_equal[i] = (tgt_aligned[8*i +: 8] == (copy_mode ? ref_aligned[8*i +: 8] : run_byte)) &&
                       (5'(i) < x3_limit);
    end
  end

  always_comb begin
    chunk_match = 5'(WIDTH);
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (!chunk_equal[i]) begin
        chunk_match = 5'(i);
      end
    end
  end

  // cursor update, its carry ends the target
  assign next_cursor = x4_base + 13'(x4_match);

  always_ff @(posedge clk) begin
    if (scan_start) begin
      cursor <= 12'd0;
    end else if (found) begin
      cursor <= next_cursor[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      done_length <= x4_length_base + 13'(x4_match);
      done_end <= next_cursor[12];
    end
  end

  // restart window read at the new cursor
  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      restart_pending <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      restart_valid <= 1'b0;
    end else begin
      restart_pending <= scan_start | (found & ~next_cursor[12]);
      r1_valid <= restart_pending;
      r2_valid <= r1_valid;
      restart_valid <= r2_valid;
    end
  end

  assign restart_position = cursor;
  assign restart_window = tgt_aligned[127:0];
  assign extending = start | active;

endmodule
