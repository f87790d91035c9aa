// Ring writes of FRAME_ERRORS in a cycle in which the engine counts, seen inside psel_regs
module psel_race_monitor (
  input wire        clk,
  input wire        execute,
  input wire        access_write,
  input wire [7:0]  access_addr,
  input wire [15:0] access_wdata,
  input wire        frame_error
);

  int races = 0;

  always @(posedge clk)
    if (execute === 1'b1 && access_write === 1'b1 && access_addr === 8'h03 && frame_error === 1'b1) begin
      races++;
      $display("RACE write of %04h in a counting cycle", access_wdata);
    end

  final $display("RACE %0d writes of FRAME_ERRORS in a counting cycle", races);

endmodule

bind psel_regs psel_race_monitor u_race_monitor (
  .clk          (clk),
  .execute      (execute),
  .access_write (access_write),
  .access_addr  (access_addr),
  .access_wdata (access_wdata),
  .frame_error  (frame_error)
);
