module eng_verify (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_start,
  input  logic         run_enable,
  input  logic         issue_valid,
  input  logic [11:0]  issue_position,
  input  logic [127:0] issue_window,
  input  logic [7:0]   issue_tag,
  input  logic [6:0]   issue_bucket,
  input  logic         issue_probe,
  output logic [6:0]   count_bucket,
  input  logic [2:0]   count_value,
  input  logic [63:0]  bucket_data,
  output logic         ref_read,
  output logic [6:0]   ref_row_low,
  output logic [6:0]   ref_row_high,
  input  logic [255:0] ref_data,
  output logic         decision_valid,
  output logic         decision_hit,
  output logic         decision_run,
  output logic [11:0]  decision_position,
  output logic [7:0]   decision_block,
  output logic [7:0]   decision_byte,
  output logic [15:0]  decision_backward,
  output logic         decision_last,
  output logic         squash
);

  logic         s1_valid;
  logic [11:0]  s1_position;
  logic [127:0] s1_window;
  logic [7:0]   s1_tag;
  logic [6:0]   s1_bucket;
  logic         s1_probe;

  logic         s2_valid;
  logic [11:0]  s2_position;
  logic [127:0] s2_window;
  logic [7:0]   s2_tag;
  logic         s2_probe;
  logic [3:0]   s2_filled;

  logic         s3_valid;
  logic [11:0]  s3_position;
  logic [127:0] s3_window;
  logic         s3_probe;
  logic         s3_candidate;
  logic [7:0]   s3_block;

  logic         s4_valid;
  logic [11:0]  s4_position;
  logic [127:0] s4_window;
  logic         s4_candidate;
  logic [7:0]   s4_block;
  logic         s4_uniform;

  logic [3:0]   entry_match;
  logic [3:0]   entry_first;
  logic [7:0]   entry_block [4];
  logic [6:0]   entry_row_high [4];
  logic         candidate;
  logic [7:0]   candidate_block;
  logic         window_uniform;
  logic [127:0] verify_words;
  logic [127:0] backward_words;
  logic         window_equal;
  logic         hit;
  logic [127:0] recent;
  logic [127:0] before_window;
  logic [15:0]  backward_equal;

  assign squash = decision_valid & (decision_hit | decision_run);

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid & ~squash;
      s3_valid <= s2_valid & ~squash;
      s4_valid <= s3_valid & ~squash;
      decision_valid <= s4_valid & ~squash;
    end
  end

  // stage 1: bucket row at the macro, fill count lookup
  assign count_bucket = s1_bucket;

  always_ff @(posedge clk) begin
    s1_position <= issue_position;
    s1_window <= issue_window;
    s1_tag <= issue_tag;
    s1_bucket <= issue_bucket;
    s1_probe <= issue_probe;
    s2_position <= s1_position;
    s2_window <= s1_window;
    s2_tag <= s1_tag;
    s2_probe <= s1_probe;
    for (int entry = 0; entry < 4; entry++) begin
      s2_filled[entry] <= 3'(entry) < count_value;
    end
  end

  // stage 2: first valid entry with the tag, rows of every entry formed beside the compare
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      entry_match[entry] = s2_filled[entry] && (bucket_data[16*entry+8 +: 8] == s2_tag);
      entry_block[entry] = bucket_data[16*entry +: 8];
      entry_row_high[entry] = 7'((entry_block[entry] - 8'd1) >> 1);
    end
  end

  assign entry_first[0] = entry_match[0];
  assign entry_first[1] = entry_match[1] & ~entry_match[0];
  assign entry_first[2] = entry_match[2] & ~|entry_match[1:0];
  assign entry_first[3] = entry_match[3] & ~|entry_match[2:0];

  always_comb begin
    candidate_block = 8'd0;
    ref_row_high = 7'd0;
    for (int entry = 0; entry < 4; entry++) begin
      candidate_block = candidate_block | ({8{entry_first[entry]}} & entry_block[entry]);
      ref_row_high = ref_row_high | ({7{entry_first[entry]}} & entry_row_high[entry]);
    end
  end

  assign candidate = s2_probe & (|entry_match);

  // the block and the 16 bytes before it share a row pair of all four banks
  assign ref_read = s2_valid & candidate & ~squash;
  assign ref_row_low = candidate_block[7:1];

  always_ff @(posedge clk) begin
    s3_position <= s2_position;
    s3_window <= s2_window;
    s3_probe <= s2_probe;
    s3_candidate <= candidate;
    s3_block <= candidate_block;
  end

  // stage 3: reference words at the macros, run check
  always_comb begin
    window_uniform = 1'b1;
    for (int i = 1; i < 16; i++) begin
      window_uniform = window_uniform & (s3_window[8*i +: 8] == s3_window[7:0]);
    end
  end

  always_ff @(posedge clk) begin
    s4_position <= s3_position;
    s4_window <= s3_window;
    s4_candidate <= s3_candidate;
    s4_block <= s3_block;
    s4_uniform <= window_uniform & s3_probe & run_enable;
  end

  // stage 4: verify, backward compare
  assign verify_words = s4_block[0] ? ref_data[255:128] : ref_data[127:0];
  assign backward_words = s4_block[0] ? ref_data[127:0] : ref_data[255:128];
  assign window_equal = verify_words == s4_window;
  assign hit = s4_candidate & window_equal;

  // the position ahead may be deciding now, its byte is then the last before the window
  assign before_window = decision_valid ? {recent[119:0], decision_byte} : recent;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      backward_equal[j] = before_window[8*j +: 8] == backward_words[8*(15-j) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    decision_hit <= hit;
    decision_run <= ~hit & s4_uniform;
    decision_position <= s4_position;
    decision_block <= s4_block;
    decision_byte <= s4_window[7:0];
    decision_backward <= backward_equal;
    decision_last <= s4_position == 12'd4095;
  end

  // target bytes before the window, newest in byte 0
  always_ff @(posedge clk) begin
    if (decision_valid && !decision_hit && !decision_run) begin
      recent <= {recent[119:0], decision_byte};
    end
  end

endmodule
