module eng_fingerprint (
  input  logic [127:0] block,
  output logic [31:0]  value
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
    value = '0;
    for (int i = 0; i < 16; i++) begin
      value = value ^ ((expanded[i] << (15 - i)) | (expanded[i] >> (17 + i)));
    end
  end

endmodule
