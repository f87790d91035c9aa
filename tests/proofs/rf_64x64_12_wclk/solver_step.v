// One solver step of delay, on the formal tools' global clock. The proofs with
// two clock edges use it to see each edge and to hold inputs between edges.
module solver_step_delay (
  input  wire [511:0] d,
  output reg  [511:0] q
);

  initial q = 512'd0;

  always @($global_clock) begin
    q <= d;
  end

endmodule
