module eng_aligner #(
  parameter int OUT_BYTES = 16,
  parameter int ZERO_BITS = 0
) (
  input  logic [255:0]           data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]             offset,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8*OUT_BYTES-1:0] aligned
);

  // byte j of the result is byte (offset + j) mod 32 of the four banks
  logic [255:0] level [6];

  assign level[0] = data;

  for (genvar k = 0; k < 5; k++) begin : g_level
    if (k < ZERO_BITS) begin : g_pass
      assign level[k+1] = level[k];
    end else begin : g_rotate
      assign level[k+1] = offset[k] ? {level[k][8*(1<<k)-1:0], level[k][255:8*(1<<k)]} : level[k];
    end
  end

  assign aligned = level[5][8*OUT_BYTES-1:0];

endmodule
