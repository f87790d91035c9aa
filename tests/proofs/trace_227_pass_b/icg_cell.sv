// Clock gate cell as a black box. Only the length table sits behind it, and
// no check of this proof reads the table.
(* blackbox *)
module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
endmodule
