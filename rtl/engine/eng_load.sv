module eng_load (
  input  logic         clk_free,
  input  logic         rst_n,
  input  logic         load_valid,
  input  logic [7:0]   load_beat,
  input  logic [7:0]   load_tag,
  input  logic [255:0] load_data,
  input  logic         cfg_run_en,
  input  logic         cfg_cache_en,
  output logic         ref_write,
  output logic         tgt_write,
  output logic [6:0]   row,
  output logic [255:0] data,
  output logic         pair_start,
  output logic         index_start,
  output logic         target_loaded,
  output logic [7:0]   pair_tag,
  output logic         run_enable,
  output logic         cache_enable
);

  logic       beat_valid;
  logic [7:0] beat;

  // port registers on the free-running clock
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= load_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    if (load_valid) begin
      beat <= load_beat;
      data <= load_data;
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      pair_tag <= 8'd0;
      run_enable <= 1'b0;
      cache_enable <= 1'b0;
    end else if (load_valid && load_beat == 8'd0) begin
      pair_tag <= load_tag;
      run_enable <= cfg_run_en;
      cache_enable <= cfg_cache_en;
    end
  end

  // bank writes one cycle after the port
  assign ref_write = beat_valid & ~beat[7];
  assign tgt_write = beat_valid & beat[7];
  assign row = beat[6:0];
  assign pair_start = beat_valid & (beat == 8'd0);
  assign index_start = beat_valid & (beat == 8'd127);
  assign target_loaded = beat_valid & (beat == 8'd255);

endmodule
