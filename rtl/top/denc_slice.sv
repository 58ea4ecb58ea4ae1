module denc_slice (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         clk_axi_en,
  input  logic         axi_rst_n,
  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  input  logic [255:0] fab_in_data,
  input  logic [7:0]   fab_in_tag,
  input  logic         fab_in_last,
  output logic         fab_out_valid,
  input  logic         fab_out_ready,
  output logic [255:0] fab_out_data,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk_top,
  input  logic         scan_clk_eng0,
  input  logic         scan_clk_eng1,
  input  logic         scan_clk_eng2,
  input  logic         scan_clk_eng3,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic              clk_core;
  logic              clk_stage;
  logic              clk_dispatch;
  logic              clk_merge;
  logic              clk_axi;
  logic              core_reset_n;
  logic              engine_reset_n;
  logic              axi_reset_n;
  logic              stage_active;
  logic              dispatch_active;
  logic              merge_active;

  logic [3:0]        alloc_slot;
  logic              free_if_idle;
  logic              free_if_taken;
  logic              beat_first;
  logic              drop_if_taken;
  logic              claim;
  logic              drop;
  logic [3:0]        beat_slot;
  logic              close;
  logic [3:0]        close_slot;
  logic [3:0]        write_enable;
  logic [7:0]        write_row;
  logic [255:0]      write_data;
  logic [3:0][7:0]   slot_tag;
  logic              pair_open;
  logic              drop_event;
  logic              head_valid;
  logic [3:0]        head_slot;
  logic              start;
  logic [3:0]        read_enable;
  logic [7:0]        read_row;
  logic              read_last;
  logic [3:0][255:0] read_data;
  logic [3:0]        slot_used;

  logic [3:0]        load_valid;
  logic [7:0]        load_beat;
  logic [7:0]        load_tag;
  logic [255:0]      load_data;
  logic [3:0]        inst_valid;
  logic [3:0]        inst_ready;
  logic [3:0][127:0] inst_data;
  logic [3:0]        stat_busy;
  logic [3:0]        stat_extend;
  logic [3:0]        stat_done;
  logic [3:0][15:0]  stat_cycles;
  logic [3:0][23:0]  engine_scan_out;

  logic [8:0]        fifo_count;
  logic              fifo_holding;
  logic              fifo_active;
  logic              beat_valid;
  logic              beat_taken;
  logic [255:0]      beat_data;
  logic [1:0]        ends_sent;

  logic [3:0]        engine_busy;
  logic [3:0]        engine_extend;
  logic [3:0]        engine_done;
  logic              frame_error;
  logic [31:0]       drop_count;
  logic [31:0]       pairs_in;
  logic [31:0]       pairs_out;
  logic [15:0]       cycles_max;
  logic [3:0][31:0]  extend_cycles;
  logic [31:0]       extend_all_cycles;
  logic [3:0]        engine_enable;
  logic              run_enable;
  logic              cache_enable;
  logic              error_clear;
  logic              cycles_clear;

  // chains are inserted in the layout
  assign scan_out = '0;

  clk_rst u_clk_rst (
    .clk             (clk),
    .scan_clk_top    (scan_clk_top),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .clk_axi_en      (clk_axi_en),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .stage_active    (stage_active),
    .dispatch_active (dispatch_active),
    .merge_active    (merge_active),
    .clk_core        (clk_core),
    .clk_stage       (clk_stage),
    .clk_dispatch    (clk_dispatch),
    .clk_merge       (clk_merge),
    .clk_axi         (clk_axi),
    .core_reset_n    (core_reset_n),
    .engine_reset_n  (engine_reset_n),
    .axi_reset_n     (axi_reset_n)
  );

  // staging
  fab_rx u_fab_rx (
    .clk          (clk_core),
    .clk_stage    (clk_stage),
    .rst_n        (core_reset_n),
    .fab_in_valid (fab_in_valid),
    .fab_in_ready (fab_in_ready),
    .fab_in_data  (fab_in_data),
    .fab_in_tag   (fab_in_tag),
    .fab_in_last  (fab_in_last),
    .alloc_slot   (alloc_slot),
    .free_if_idle  (free_if_idle),
    .free_if_taken (free_if_taken),
    .claim         (claim),
    .drop          (drop),
    .beat_first    (beat_first),
    .drop_if_taken (drop_if_taken),
    .beat_slot     (beat_slot),
    .close        (close),
    .close_slot   (close_slot),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .slot_tag     (slot_tag),
    .stage_active (stage_active),
    .pair_open    (pair_open),
    .drop_event   (drop_event)
  );

  stage_ctrl u_stage_ctrl (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .alloc_slot   (alloc_slot),
    .free_if_idle  (free_if_idle),
    .free_if_taken (free_if_taken),
    .claim         (claim),
    .drop          (drop),
    .beat_first    (beat_first),
    .drop_if_taken (drop_if_taken),
    .beat_slot     (beat_slot),
    .close        (close),
    .close_slot   (close_slot),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .start        (start),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_last    (read_last),
    .read_data    (read_data),
    .slot_used    (slot_used)
  );

  // dispatch
  dispatch u_dispatch (
    .clk             (clk_core),
    .clk_dispatch    (clk_dispatch),
    .rst_n           (core_reset_n),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .slot_tag        (slot_tag),
    .start           (start),
    .read_enable     (read_enable),
    .read_row        (read_row),
    .read_last       (read_last),
    .read_data       (read_data),
    .engine_enable   (engine_enable),
    .engine_busy     (engine_busy),
    .engine_done     (engine_done),
    .load_valid      (load_valid),
    .load_beat       (load_beat),
    .load_tag        (load_tag),
    .load_data       (load_data),
    .dispatch_active (dispatch_active)
  );

  // engines
  denc_engine u_engine0 (
    .clk          (clk),
    .scan_clk     (scan_clk_eng0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_n        (engine_reset_n),
    .scan_in      (24'd0),
    .scan_out     (engine_scan_out[0]),
    .load_valid   (load_valid[0]),
    .load_beat    (load_beat),
    .load_tag     (load_tag),
    .load_data    (load_data),
    .inst_valid   (inst_valid[0]),
    .inst_ready   (inst_ready[0]),
    .inst_data    (inst_data[0]),
    .cfg_run_en   (run_enable),
    .cfg_cache_en (cache_enable),
    .stat_busy    (stat_busy[0]),
    .stat_extend  (stat_extend[0]),
    .stat_done    (stat_done[0]),
    .stat_cycles  (stat_cycles[0])
  );

  denc_engine u_engine1 (
    .clk          (clk),
    .scan_clk     (scan_clk_eng1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_n        (engine_reset_n),
    .scan_in      (24'd0),
    .scan_out     (engine_scan_out[1]),
    .load_valid   (load_valid[1]),
    .load_beat    (load_beat),
    .load_tag     (load_tag),
    .load_data    (load_data),
    .inst_valid   (inst_valid[1]),
    .inst_ready   (inst_ready[1]),
    .inst_data    (inst_data[1]),
    .cfg_run_en   (run_enable),
    .cfg_cache_en (cache_enable),
    .stat_busy    (stat_busy[1]),
    .stat_extend  (stat_extend[1]),
    .stat_done    (stat_done[1]),
    .stat_cycles  (stat_cycles[1])
  );

  denc_engine u_engine2 (
    .clk          (clk),
    .scan_clk     (scan_clk_eng2),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_n        (engine_reset_n),
    .scan_in      (24'd0),
    .scan_out     (engine_scan_out[2]),
    .load_valid   (load_valid[2]),
    .load_beat    (load_beat),
    .load_tag     (load_tag),
    .load_data    (load_data),
    .inst_valid   (inst_valid[2]),
    .inst_ready   (inst_ready[2]),
    .inst_data    (inst_data[2]),
    .cfg_run_en   (run_enable),
    .cfg_cache_en (cache_enable),
    .stat_busy    (stat_busy[2]),
    .stat_extend  (stat_extend[2]),
    .stat_done    (stat_done[2]),
    .stat_cycles  (stat_cycles[2])
  );

  denc_engine u_engine3 (
    .clk          (clk),
    .scan_clk     (scan_clk_eng3),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_n        (engine_reset_n),
    .scan_in      (24'd0),
    .scan_out     (engine_scan_out[3]),
    .load_valid   (load_valid[3]),
    .load_beat    (load_beat),
    .load_tag     (load_tag),
    .load_data    (load_data),
    .inst_valid   (inst_valid[3]),
    .inst_ready   (inst_ready[3]),
    .inst_data    (inst_data[3]),
    .cfg_run_en   (run_enable),
    .cfg_cache_en (cache_enable),
    .stat_busy    (stat_busy[3]),
    .stat_extend  (stat_extend[3]),
    .stat_done    (stat_done[3]),
    .stat_cycles  (stat_cycles[3])
  );

  // merge and output
  merge u_merge (
    .clk          (clk_core),
    .clk_merge    (clk_merge),
    .rst_n        (core_reset_n),
    .inst_valid   (inst_valid),
    .inst_ready   (inst_ready),
    .inst_data    (inst_data),
    .fifo_count   (fifo_count),
    .fifo_active  (fifo_active),
    .beat_taken   (beat_taken),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .merge_active (merge_active)
  );

  out_fifo u_out_fifo (
    .clk_merge     (clk_merge),
    .rst_n         (core_reset_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_taken    (beat_taken),
    .count         (fifo_count),
    .holding       (fifo_holding),
    .fifo_active   (fifo_active),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .fab_out_data  (fab_out_data),
    .ends_sent     (ends_sent)
  );

  // counters and registers
  slice_stats u_slice_stats (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .stat_busy         (stat_busy),
    .stat_extend       (stat_extend),
    .stat_done         (stat_done),
    .stat_cycles       (stat_cycles),
    .drop_event        (drop_event),
    .good_event        (close),
    .ends_sent         (ends_sent),
    .error_clear       (error_clear),
    .cycles_clear      (cycles_clear),
    .engine_busy       (engine_busy),
    .engine_extend     (engine_extend),
    .engine_done       (engine_done),
    .frame_error       (frame_error),
    .drop_count        (drop_count),
    .pairs_in          (pairs_in),
    .pairs_out         (pairs_out),
    .cycles_max        (cycles_max),
    .extend_cycles     (extend_cycles),
    .extend_all_cycles (extend_all_cycles)
  );

  axil_regs u_axil_regs (
    .clk_axi           (clk_axi),
    .rst_n             (axi_reset_n),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .engine_busy       (engine_busy),
    .engine_extend     (engine_extend),
    .slot_used         (slot_used),
    .pair_open         (pair_open),
    .fifo_holding      (fifo_holding),
    .frame_error       (frame_error),
    .drop_count        (drop_count),
    .pairs_in          (pairs_in),
    .pairs_out         (pairs_out),
    .cycles_max        (cycles_max),
    .extend_cycles     (extend_cycles),
    .extend_all_cycles (extend_all_cycles),
    .engine_enable     (engine_enable),
    .run_enable        (run_enable),
    .cache_enable      (cache_enable),
    .error_clear       (error_clear),
    .cycles_clear      (cycles_clear)
  );

endmodule
