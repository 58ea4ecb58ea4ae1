module denc_engine #(
  parameter int EXTEND_BYTES = 8
) (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out,
  input  logic         load_valid,
  input  logic [7:0]   load_beat,
  input  logic [7:0]   load_tag,
  input  logic [255:0] load_data,
  output logic         inst_valid,
  input  logic         inst_ready,
  output logic [127:0] inst_data,
  input  logic         cfg_run_en,
  input  logic         cfg_cache_en,
  output logic         stat_busy,
  output logic         stat_extend,
  output logic         stat_done,
  output logic [15:0]  stat_cycles
);

  logic         clk_root;
  logic         clk_gated;
  logic         local_rst_n;

  logic         load_ref_write;
  logic         load_tgt_write;
  logic [6:0]   load_row;
  logic [255:0] load_beat_data;
  logic         pair_start;
  logic         index_start;
  logic         target_loaded;
  logic [7:0]   pair_tag;
  logic         run_enable;
  logic         cache_enable;

  logic         index_ref_read;
  logic [6:0]   index_ref_row;
  logic         index_bucket_enable;
  logic         index_bucket_write;
  logic [6:0]   index_bucket_row;
  logic [63:0]  index_bucket_wdata;
  logic [2:0]   count_value;
  logic         index_done;

  logic         scan_bucket_read;
  logic [6:0]   scan_bucket_row;
  logic [3:0]   scan_tgt_read;
  logic [6:0]   scan_tgt_row;
  logic         issue_valid;
  logic [11:0]  issue_position;
  logic [127:0] issue_window;
  logic [7:0]   issue_tag;
  logic [6:0]   issue_bucket;
  logic         issue_probe;

  logic [6:0]   count_bucket;
  logic         verify_ref_read;
  logic [6:0]   verify_row_low;
  logic [6:0]   verify_row_high;
  logic         decision_valid;
  logic         decision_hit;
  logic         decision_run;
  logic [11:0]  decision_position;
  logic [7:0]   decision_block;
  logic [7:0]   decision_byte;
  logic [15:0]  decision_backward;
  logic         decision_last;
  logic         squash;

  logic [3:0]   extend_tgt_read;
  logic [27:0]  extend_tgt_row;
  logic [3:0]   extend_ref_read;
  logic [27:0]  extend_ref_row;
  logic         start_valid;
  logic         start_copy;
  logic [4:0]   start_backward;
  logic [11:0]  start_address;
  logic [12:0]  start_here_distance;
  logic [7:0]   start_byte;
  logic         done_valid;
  logic [12:0]  done_length;
  logic         done_end;
  logic         restart_valid;
  logic [11:0]  restart_position;
  logic [127:0] restart_window;
  logic         extending;

  logic [4:0]   pending;
  logic         room;

  logic [3:0]   ref_enable;
  logic         ref_write;
  logic [27:0]  ref_row;
  logic [255:0] ref_rdata;
  logic [3:0]   tgt_enable;
  logic         tgt_write;
  logic [27:0]  tgt_row;
  logic [255:0] tgt_rdata;
  logic         bucket_enable;
  logic         bucket_write;
  logic [6:0]   bucket_row;
  logic [63:0]  bucket_wdata;
  logic [63:0]  bucket_rdata;
  logic [255:0] ref_data;
  logic [255:0] tgt_data;
  logic [63:0]  bucket_data;
  logic         scan_start;

  // chains are inserted in the layout
  assign scan_out = '0;

  clock_mux u_clock_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (clk_root)
  );

  // the port reset is registered once here, so that the root gate's enable and the reset tree start
  // from a register on the tree rather than from the port's budget
  always_ff @(posedge clk_root) begin
    local_rst_n <= rst_n;
  end

  eng_load u_load (
    .clk_free      (clk_root),
    .rst_n         (local_rst_n),
    .load_valid    (load_valid),
    .load_beat     (load_beat),
    .load_tag      (load_tag),
    .load_data     (load_data),
    .cfg_run_en    (cfg_run_en),
    .cfg_cache_en  (cfg_cache_en),
    .ref_write     (load_ref_write),
    .tgt_write     (load_tgt_write),
    .row           (load_row),
    .data          (load_beat_data),
    .pair_start    (pair_start),
    .index_start   (index_start),
    .target_loaded (target_loaded),
    .pair_tag      (pair_tag),
    .run_enable    (run_enable),
    .cache_enable  (cache_enable)
  );

  eng_index u_index (
    .clk           (clk_gated),
    .rst_n         (local_rst_n),
    .pair_start    (pair_start),
    .index_start   (index_start),
    .ref_read      (index_ref_read),
    .ref_row       (index_ref_row),
    .ref_data      (ref_data),
    .bucket_enable (index_bucket_enable),
    .bucket_write  (index_bucket_write),
    .bucket_row    (index_bucket_row),
    .bucket_wdata  (index_bucket_wdata),
    .bucket_data   (bucket_data),
    .count_bucket  (count_bucket),
    .count_value   (count_value),
    .index_done    (index_done)
  );

  eng_scan u_scan (
    .clk              (clk_gated),
    .rst_n            (local_rst_n),
    .pair_start       (pair_start),
    .restart_valid    (restart_valid),
    .restart_position (restart_position),
    .restart_window   (restart_window),
    .tgt_data         (tgt_data),
    .index_done       (index_done),
    .room             (room),
    .squash           (squash),
    .bucket_read      (scan_bucket_read),
    .bucket_row       (scan_bucket_row),
    .tgt_read         (scan_tgt_read),
    .tgt_row          (scan_tgt_row),
    .issue_valid      (issue_valid),
    .issue_position   (issue_position),
    .issue_window     (issue_window),
    .issue_tag        (issue_tag),
    .issue_bucket     (issue_bucket),
    .issue_probe      (issue_probe)
  );

  eng_verify u_verify (
    .clk               (clk_gated),
    .rst_n             (local_rst_n),
    .pair_start        (pair_start),
    .run_enable        (run_enable),
    .issue_valid       (issue_valid),
    .issue_position    (issue_position),
    .issue_window      (issue_window),
    .issue_tag         (issue_tag),
    .issue_bucket      (issue_bucket),
    .issue_probe       (issue_probe),
    .count_bucket      (count_bucket),
    .count_value       (count_value),
    .bucket_data       (bucket_data),
    .ref_read          (verify_ref_read),
    .ref_row_low       (verify_row_low),
    .ref_row_high      (verify_row_high),
    .ref_data          (ref_data),
    .decision_valid    (decision_valid),
    .decision_hit      (decision_hit),
    .decision_run      (decision_run),
    .decision_position (decision_position),
    .decision_block    (decision_block),
    .decision_byte     (decision_byte),
    .decision_backward (decision_backward),
    .decision_last     (decision_last),
    .squash            (squash)
  );

  eng_extend #(
    .EXTEND_BYTES (EXTEND_BYTES)
  ) u_extend (
    .clk                 (clk_gated),
    .rst_n               (local_rst_n),
    .pair_start          (pair_start),
    .scan_start          (scan_start),
    .decision_valid      (decision_valid),
    .decision_hit        (decision_hit),
    .decision_run        (decision_run),
    .decision_position   (decision_position),
    .decision_block      (decision_block),
    .decision_byte       (decision_byte),
    .decision_backward   (decision_backward),
    .pending             (pending),
    .tgt_data            (tgt_data),
    .ref_data            (ref_data),
    .tgt_read            (extend_tgt_read),
    .tgt_row             (extend_tgt_row),
    .ref_read            (extend_ref_read),
    .ref_row             (extend_ref_row),
    .start_valid         (start_valid),
    .start_copy          (start_copy),
    .start_backward      (start_backward),
    .start_address       (start_address),
    .start_here_distance (start_here_distance),
    .start_byte          (start_byte),
    .done_valid          (done_valid),
    .done_length         (done_length),
    .done_end            (done_end),
    .restart_valid       (restart_valid),
    .restart_position    (restart_position),
    .restart_window      (restart_window),
    .extending           (extending)
  );

  eng_emit u_emit (
    .clk                 (clk_gated),
    .rst_n               (local_rst_n),
    .pair_start          (pair_start),
    .pair_tag            (pair_tag),
    .cache_enable        (cache_enable),
    .decision_valid      (decision_valid),
    .decision_hit        (decision_hit),
    .decision_run        (decision_run),
    .decision_byte       (decision_byte),
    .decision_last       (decision_last),
    .start_valid         (start_valid),
    .start_copy          (start_copy),
    .start_backward      (start_backward),
    .start_address       (start_address),
    .start_here_distance (start_here_distance),
    .start_byte          (start_byte),
    .done_valid          (done_valid),
    .done_length         (done_length),
    .done_end            (done_end),
    .pending             (pending),
    .room                (room),
    .inst_valid          (inst_valid),
    .inst_ready          (inst_ready),
    .inst_data           (inst_data)
  );

  eng_ctrl u_ctrl (
    .clk_root            (clk_root),
    .scan_en             (scan_en),
    .rst_n               (local_rst_n),
    .clk_gated           (clk_gated),
    .port_load_valid     (load_valid),
    .port_load_beat      (load_beat),
    .load_ref_write      (load_ref_write),
    .load_tgt_write      (load_tgt_write),
    .load_row            (load_row),
    .pair_start          (pair_start),
    .target_loaded       (target_loaded),
    .index_ref_read      (index_ref_read),
    .index_ref_row       (index_ref_row),
    .index_bucket_enable (index_bucket_enable),
    .index_bucket_write  (index_bucket_write),
    .index_bucket_row    (index_bucket_row),
    .index_bucket_wdata  (index_bucket_wdata),
    .verify_ref_read     (verify_ref_read),
    .verify_row_low      (verify_row_low),
    .verify_row_high     (verify_row_high),
    .scan_bucket_read    (scan_bucket_read),
    .scan_bucket_row     (scan_bucket_row),
    .scan_tgt_read       (scan_tgt_read),
    .scan_tgt_row        (scan_tgt_row),
    .extend_tgt_read     (extend_tgt_read),
    .extend_tgt_row      (extend_tgt_row),
    .extend_ref_read     (extend_ref_read),
    .extend_ref_row      (extend_ref_row),
    .extending           (extending),
    .ref_enable          (ref_enable),
    .ref_write           (ref_write),
    .ref_row             (ref_row),
    .ref_rdata           (ref_rdata),
    .tgt_enable          (tgt_enable),
    .tgt_write           (tgt_write),
    .tgt_row             (tgt_row),
    .tgt_rdata           (tgt_rdata),
    .bucket_enable       (bucket_enable),
    .bucket_write        (bucket_write),
    .bucket_row          (bucket_row),
    .bucket_wdata        (bucket_wdata),
    .bucket_rdata        (bucket_rdata),
    .ref_data            (ref_data),
    .tgt_data            (tgt_data),
    .bucket_data         (bucket_data),
    .scan_start          (scan_start),
    .inst_valid          (inst_valid),
    .inst_ready          (inst_ready),
    .inst_opcode         (inst_data[127:125]),
    .stat_busy           (stat_busy),
    .stat_extend         (stat_extend),
    .stat_done           (stat_done),
    .stat_cycles         (stat_cycles)
  );

  // memories: word w of a block in bank w mod 4, row w / 4
  sram_128x64 u_ref_bank0 (
    .clk   (clk_gated),
    .ce    (ref_enable[0]),
    .we    (ref_write),
    .addr  (ref_row[6:0]),
    .wdata (load_beat_data[63:0]),
    .rdata (ref_rdata[63:0])
  );

  sram_128x64 u_ref_bank1 (
    .clk   (clk_gated),
    .ce    (ref_enable[1]),
    .we    (ref_write),
    .addr  (ref_row[13:7]),
    .wdata (load_beat_data[127:64]),
    .rdata (ref_rdata[127:64])
  );

  sram_128x64 u_ref_bank2 (
    .clk   (clk_gated),
    .ce    (ref_enable[2]),
    .we    (ref_write),
    .addr  (ref_row[20:14]),
    .wdata (load_beat_data[191:128]),
    .rdata (ref_rdata[191:128])
  );

  sram_128x64 u_ref_bank3 (
    .clk   (clk_gated),
    .ce    (ref_enable[3]),
    .we    (ref_write),
    .addr  (ref_row[27:21]),
    .wdata (load_beat_data[255:192]),
    .rdata (ref_rdata[255:192])
  );

  sram_128x64 u_tgt_bank0 (
    .clk   (clk_gated),
    .ce    (tgt_enable[0]),
    .we    (tgt_write),
    .addr  (tgt_row[6:0]),
    .wdata (load_beat_data[63:0]),
    .rdata (tgt_rdata[63:0])
  );

  sram_128x64 u_tgt_bank1 (
    .clk   (clk_gated),
    .ce    (tgt_enable[1]),
    .we    (tgt_write),
    .addr  (tgt_row[13:7]),
    .wdata (load_beat_data[127:64]),
    .rdata (tgt_rdata[127:64])
  );

  sram_128x64 u_tgt_bank2 (
    .clk   (clk_gated),
    .ce    (tgt_enable[2]),
    .we    (tgt_write),
    .addr  (tgt_row[20:14]),
    .wdata (load_beat_data[191:128]),
    .rdata (tgt_rdata[191:128])
  );

  sram_128x64 u_tgt_bank3 (
    .clk   (clk_gated),
    .ce    (tgt_enable[3]),
    .we    (tgt_write),
    .addr  (tgt_row[27:21]),
    .wdata (load_beat_data[255:192]),
    .rdata (tgt_rdata[255:192])
  );

  sram_128x64 u_bucket (
    .clk   (clk_gated),
    .ce    (bucket_enable),
    .we    (bucket_write),
    .addr  (bucket_row),
    .wdata (bucket_wdata),
    .rdata (bucket_rdata)
  );

endmodule
