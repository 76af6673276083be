// clock gate for the proofs that read its enable, with the enable latched
// while the clock is low as in the cell, so that formalff can turn each gated
// register into one with an enable on the ungated clock
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
