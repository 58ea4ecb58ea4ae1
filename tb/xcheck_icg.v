// the kit's integrated clock gate, closed at time 0 where the kit's model starts unknown; an unknown
// enable also keeps it closed, so flops behind it stay unknown instead of taking an unknown clock edge
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg open_q = 1'b0;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & (open_q === 1'b1);

endmodule
