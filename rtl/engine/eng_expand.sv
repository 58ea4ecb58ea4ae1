module eng_expand (
  input  logic [7:0]  data,
  output logic [31:0] expanded
);

  localparam logic [31:0] COLUMN [8] = '{
    32'h428A2F98, 32'h71374491, 32'hB5C0FBCF, 32'hE9B5DBA5,
    32'h3956C25B, 32'h59F111F1, 32'h923F82A4, 32'hAB1C5ED5
  };

  always_comb begin
    expanded = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      expanded = expanded ^ (COLUMN[bit_index] & {32{data[bit_index]}});
    end
  end

endmodule
