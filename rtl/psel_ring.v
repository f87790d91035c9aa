// Register ring node and the ring_clk half of the register bridge.
// Every word is sampled into the input registers and leaves from the output registers one
// ring_clk cycle later. Responses and requests for later hops are forwarded, a request with its
// hop count decremented. A request with hop count 0 is taken off and handed to psel_regs by a
// request toggle, and its response goes out in the first idle slot. A request that can't be
// served now (one is pending, or the engine is in reset) is answered in its own slot with an error.
module psel_ring (
  input  wire        clk,
  input  wire        rst,
  input  wire        engine_rst,
  input  wire        ring_in_valid,
  input  wire [31:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [31:0] ring_out_data,
  output reg         req_toggle,
  output reg         req_write,
  output reg  [7:0]  req_addr,
  output reg  [15:0] req_wdata,
  input  wire        ack_toggle,
  input  wire        rsp_error,
  input  wire [15:0] rsp_data
);

  // Input registers
  reg        in_valid_q;
  reg [31:0] in_data_q;

  always @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= ring_in_valid;
  end

  always @(posedge clk) begin
    in_data_q <= ring_in_data;
  end

  // Slot decode
  wire       in_request = in_valid_q & in_data_q[31];
  wire [3:0] in_hop = in_data_q[29:26];
  wire       for_engine = in_request & (in_hop == 4'd0);
  wire       forward = in_valid_q & ~for_engine;
  wire [3:0] hop_next = in_hop - 4'd1;
  wire [31:0] forward_data = in_request ? {in_data_q[31:30], hop_next, in_data_q[25:0]} : in_data_q;

  // Engine reset window
  // A request is decided one edge after it is sampled. We stretch the synchronized reset by one
  // cycle so that requests sampled up to ring_clk edge 2 after the release are still refused.
  reg engine_rst_delayed;

  always @(posedge clk) begin
    engine_rst_delayed <= engine_rst;
  end

  wire engine_blocked = engine_rst | engine_rst_delayed;

  // Bridge state
  reg        pending;
  reg        outstanding;
  reg        response_error;
  reg [15:0] response_data;
  wire       ack_sync;

  psel_sync u_sync_ack (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  wire refuse = for_engine & (pending | engine_blocked);
  wire take = for_engine & ~pending & ~engine_blocked;
  wire ack_arrived = outstanding & (ack_sync == req_toggle);
  wire send_response = pending & ~outstanding & ~in_valid_q;

  // Pending from the take until the response leaves
  always @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else if (take)
      pending <= 1'b1;
    else if (send_response)
      pending <= 1'b0;
  end

  // Request toggle
  always @(posedge clk) begin
    if (rst | engine_rst) begin
      outstanding <= 1'b0;
      req_toggle <= 1'b0;
    end else if (take) begin
      outstanding <= 1'b1;
      req_toggle <= ~req_toggle;
    end else if (ack_arrived) begin
      outstanding <= 1'b0;
    end
  end

  // Request data, held until the next take
  always @(posedge clk) begin
    if (take) begin
      req_write <= in_data_q[30];
      req_addr <= in_data_q[23:16];
      req_wdata <= in_data_q[15:0];
    end
  end

  // Response capture
  // The engine reset turns a response that has not left yet into an error, so a request caught
  // by it is answered exactly once. rsp_error and rsp_data are read only once the acknowledge
  // toggle has come through u_sync_ack.
  always @(posedge clk) begin
    if (engine_rst) begin
      response_error <= 1'b1;
      response_data <= 16'd0;
    end else if (ack_arrived) begin
      response_error <= rsp_error;
      response_data <= rsp_data;
    end
  end

  // Output registers
  reg        out_valid_q;
  reg [31:0] out_data_q;

  always @(posedge clk) begin
    if (rst)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= forward | refuse | send_response;
  end

  always @(posedge clk) begin
    if (forward)
      out_data_q <= forward_data;
    else if (refuse)
      out_data_q <= {2'b01, 6'd0, in_data_q[23:16], 16'd0};
    else if (send_response)
      out_data_q <= {1'b0, response_error, 6'd0, req_addr, response_data};
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

  // Both toggles are equal whenever a request is taken, which the reset width guarantees
  always @(posedge clk) begin
    if (!rst && take)
      assert (ack_sync == req_toggle);
  end

endmodule
