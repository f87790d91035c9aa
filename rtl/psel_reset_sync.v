// Reset synchronizer, assertion and release both taken on clk
module psel_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst
);

  // The flops have no reset since they only carry the level. In simulation rst is unknown until
  // two edges have passed.
  reg stage1_q;
  reg stage2_q;

  always @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst = ~stage2_q;

endmodule
