// Ring read of REVISION on a netlist with the kit's cell models, after both resets
`timescale 1ns/1ps

module psel_revision_netlist_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.1;
  localparam int RESET_NS = 40;
  localparam real TIME_LIMIT_NS = 20000.0;
  localparam logic [31:0] ID_READ = 32'h8000_0000;
  localparam logic [31:0] ID_ANSWER = 32'h0000_5E15;
  localparam logic [31:0] REVISION_READ = 32'h8008_0000;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          page_ready;
  wire [31:0]   tok_data;
  wire          tok_valid;
  wire          tok_last;
  wire [63:0]   hist_data;
  wire          hist_valid;
  wire          hist_last;
  wire          ring_out_valid;
  wire [31:0]   ring_out_data;
  wire [7:0]    scan_out;

  psel dut (
    .clk(clk),
    .rst_n(rst_n),
    .page_data(128'd0),
    .page_valid(1'b0),
    .page_last(1'b0),
    .page_ready(page_ready),
    .tok_data(tok_data),
    .tok_valid(tok_valid),
    .tok_last(tok_last),
    .tok_ready(1'b1),
    .hist_data(hist_data),
    .hist_valid(hist_valid),
    .hist_last(hist_last),
    .hist_ready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Responses
  int answers = 0;
  logic [31:0] answer_seen;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[31] !== 1'b1) begin
      answers++;
      answer_seen = ring_out_data;
    end
  end

  // A request with hop count 0 in one slot, driven 1 ns after a ring_clk edge
  task automatic ring_read(input logic [31:0] request, output logic [31:0] answer);
    int earlier = answers;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = request;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (64) begin
      if (answers != earlier) break;
      @(posedge ring_clk);
    end
    #1;
    answer = (answers == earlier + 1) ? answer_seen : 32'hxxxx_xxxx;
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $display("REVISION FAIL still running after %0.0f ns", TIME_LIMIT_NS);
    $error("time limit");
    $finish;
  end

  initial begin
    logic [15:0] expected;
    logic [31:0] answer;
    string label = "netlist";
    if (!$value$plusargs("expect=%h", expected)) $fatal(1, "REVISION FAIL give +expect=HHHH");
    void'($value$plusargs("label=%s", label));

    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    // ID first, so that a dead ring node is not taken for a wrong REVISION
    ring_read(ID_READ, answer);
    if (answer !== ID_ANSWER) begin
      $display("REVISION FAIL %s: ID read %08h, expected %08h", label, answer, ID_ANSWER);
      $error("ring read of ID");
      $finish;
    end
    ring_read(REVISION_READ, answer);
    if (answer !== {16'h0008, expected}) begin
      $display("REVISION FAIL %s: REVISION read %08h, expected %08h", label, answer, {16'h0008, expected});
      $error("ring read of REVISION");
    end else
      $display("REVISION PASS %s: REVISION read %04h", label, answer[15:0]);
    $finish;
  end

endmodule
