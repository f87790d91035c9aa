// Token port registers with one skid entry, so the port ready reaches flops only.
module psel_tokout (
  input  wire        clk,
  input  wire        rst,

  input  wire        tok_valid_in,
  input  wire [31:0] tok_data_in,
  input  wire        tok_last_in,
  output wire        tok_ready_in,
  output wire        tok_idle,

  output wire [31:0] tok_data,
  output wire        tok_valid,
  output wire        tok_last,
  input  wire        tok_ready
);

  reg        main_valid;
  reg [31:0] main_data;
  reg        main_last;
  reg        skid_valid;
  reg [31:0] skid_data;
  reg        skid_last;

  wire main_free = ~main_valid | tok_ready;
  wire take = tok_valid_in & ~skid_valid;

  assign tok_ready_in = ~skid_valid;
  assign tok_idle = ~main_valid & ~skid_valid;

  // Valid is gated by the synchronized reset, so no transfer completes at
  // the edge that first takes the reset.
  assign tok_valid = main_valid & ~rst;
  assign tok_data = main_data;
  assign tok_last = main_last;

  always @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (main_free & skid_valid) begin
      main_data <= skid_data;
    end else if (main_free & take) begin
      main_data <= tok_data_in;
    end
  end

  // The last flag is a port qualifier, so it has a reset
  always @(posedge clk) begin
    if (rst) begin
      main_last <= 1'b0;
    end else if (main_free & skid_valid) begin
      main_last <= skid_last;
    end else if (main_free & take) begin
      main_last <= tok_last_in;
    end
  end

  // The skid entry loads on every token taken, whether or not the token goes
  // straight on, so the port ready only reaches the output registers.
  always @(posedge clk) begin
    if (take) begin
      skid_data <= tok_data_in;
      skid_last <= tok_last_in;
    end
  end

endmodule
