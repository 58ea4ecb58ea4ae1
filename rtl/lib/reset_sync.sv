module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [2:0] sync_q;

  // assertion and release both pass the stages, so the reset changes only on a clock edge
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[1:0], rst_n_in};
  end

  assign rst_n_out = test_mode ? rst_n_in : sync_q[2];

endmodule
