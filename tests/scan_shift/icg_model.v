// the kit's ICGx1_ASAP7_75t_L from its Liberty statetable, which read_liberty leaves out:
// the enable latch is open while CLK is low
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
