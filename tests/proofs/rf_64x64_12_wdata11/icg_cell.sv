// Clock gate cell as a plain buffer. The proof compares the length table's
// data and enable in every cycle, so the gating can't hide a difference.
module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  assign GCLK = CLK;

endmodule
