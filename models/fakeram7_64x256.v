// Behavioural model of the fakeram7_64x256 macro
module fakeram7_64x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);

  reg [255:0] memory [0:63];
  reg [255:0] read_word;

  // A write replaces the word and leaves the read data as it was.
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      read_word <= memory[addr_in];
  end

  assign rd_out = read_word;

endmodule
