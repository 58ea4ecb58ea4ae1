module eng_fingerprint #(
  parameter int BITS = 32
) (
  input  logic [127:0]    block,
  output logic [BITS-1:0] value
);

  logic [31:0] expanded [16];

  for (genvar i = 0; i < 16; i++) begin : g_byte
    eng_expand u_expand (
      .data     (block[8*i +: 8]),
      .expanded (expanded[i])
    );
  end

  // byte i is rotated left by 15 - i
  always_comb begin
    logic [31:0] full;
    full = '0;
    for (int i = 0; i < 16; i++) begin
      full = full ^ ((expanded[i] << (15 - i)) | (expanded[i] >> (17 + i)));
    end
    value = full[BITS-1:0];
  end

endmodule
