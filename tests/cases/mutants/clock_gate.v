// clock gate for the proofs, where both designs share it and only its
// function matters
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
