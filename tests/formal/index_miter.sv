module index_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         pair_start,
  input logic         index_start,
  input logic [255:0] ref_data,
  input logic [63:0]  bucket_data,
  input logic [6:0]   count_bucket
);

  logic        gold_ref_read, gate_ref_read;
  logic [6:0]  gold_ref_row, gate_ref_row;
  logic        gold_bucket_enable, gate_bucket_enable;
  logic        gold_bucket_write, gate_bucket_write;
  logic [6:0]  gold_bucket_row, gate_bucket_row;
  logic [63:0] gold_bucket_wdata, gate_bucket_wdata;
  logic [2:0]  gold_count_value, gate_count_value;
  logic        gold_index_done, gate_index_done;

  eng_index u_gold (
    .clk, .rst_n, .pair_start, .index_start,
    .ref_read (gold_ref_read), .ref_row (gold_ref_row), .ref_data,
    .bucket_enable (gold_bucket_enable), .bucket_write (gold_bucket_write), .bucket_row (gold_bucket_row),
    .bucket_wdata (gold_bucket_wdata), .bucket_data, .count_bucket,
    .count_value (gold_count_value), .index_done (gold_index_done)
  );

  eng_index_mutant u_gate (
    .clk, .rst_n, .pair_start, .index_start,
    .ref_read (gate_ref_read), .ref_row (gate_ref_row), .ref_data,
    .bucket_enable (gate_bucket_enable), .bucket_write (gate_bucket_write), .bucket_row (gate_bucket_row),
    .bucket_wdata (gate_bucket_wdata), .bucket_data, .count_bucket,
    .count_value (gate_count_value), .index_done (gate_index_done)
  );

  always_comb begin
    assert ({gold_ref_read, gold_ref_row, gold_bucket_enable, gold_bucket_write, gold_bucket_row, gold_bucket_wdata,
             gold_count_value, gold_index_done} ==
            {gate_ref_read, gate_ref_row, gate_bucket_enable, gate_bucket_write, gate_bucket_row, gate_bucket_wdata,
             gate_count_value, gate_index_done});
  end

endmodule
