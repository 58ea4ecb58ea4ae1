module clk_rst (
  input  logic clk,
  input  logic scan_clk_top,
  input  logic test_mode,
  input  logic scan_en,
  input  logic clk_axi_en,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic stage_active,
  input  logic dispatch_active,
  input  logic merge_active,
  output logic clk_core,
  output logic clk_stage,
  output logic clk_dispatch,
  output logic clk_merge,
  output logic clk_axi,
  output logic core_reset_n,
  output logic engine_reset_n,
  output logic axi_reset_n
);

  // clock root
  clock_mux u_clk_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk_top),
    .select_test    (test_mode),
    .clk_out        (clk_core)
  );

  // axi clock
  // the phase register and the gate stay out of every reset, because a gate forced
  // on would clock the axi domain at twice its timed rate
  logic axi_phase;

  always_ff @(posedge clk_core) begin
    axi_phase <= clk_axi_en;
  end

  clock_gate u_axi_gate (
    .clk         (clk_core),
    .enable      (axi_phase),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  // reset synchronizers
  reset_sync u_core_sync (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  always_ff @(posedge clk_core) begin
    engine_reset_n <= core_reset_n;
  end

  reset_sync u_axi_sync (
    .clk       (clk_axi),
    .test_mode (test_mode),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (axi_reset_n)
  );

  // branch gates, held open through core reset
  clock_gate u_stage_gate (
    .clk         (clk_core),
    .enable      (stage_active | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage)
  );

  clock_gate u_dispatch_gate (
    .clk         (clk_core),
    .enable      (dispatch_active | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_dispatch)
  );

  clock_gate u_merge_gate (
    .clk         (clk_core),
    .enable      (merge_active | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_merge)
  );

endmodule
