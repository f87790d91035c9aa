// Scan shift windows at the port clk: in reset, after it and in a page load
`timescale 1ns/1ps

module psel_gate_scan_tb;

  localparam int PAGE_BEATS = 256;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.1;

  // Windows in the page load, one after every LOAD_GAP beats
  localparam int LOAD_GAP = 16;
  localparam int LOAD_WINDOW = 4;

  real clk_period = 1.25;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin : ring_clock
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] page_data = '0;
  logic page_valid = 1'b0;
  logic page_last = 1'b0;
  wire page_ready;
  wire [31:0] tok_data;
  wire tok_valid;
  wire tok_last;
  wire [63:0] hist_data;
  wire hist_valid;
  wire hist_last;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  psel dut (
    .clk(clk),
    .rst_n(rst_n),
    .page_data(page_data),
    .page_valid(page_valid),
    .page_last(page_last),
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
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int windows = 0;
  int edges = 0;

  // Inputs change at the falling edge of clk. A window called there holds scan_en high for exactly
  // the given number of rising edges.
  task automatic shift(int count);
    scan_en = 1'b1;
    repeat (count) begin
      scan_in = 8'($urandom);
      @(negedge clk);
    end
    scan_en = 1'b0;
    windows++;
    edges += count;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The beats go on a fixed schedule, whatever page_ready says. A window scrambles the netlist's
  // registers through the scan chains, so the netlist may stop taking the page, and the windows must
  // fall on the same edges as in the RTL.
  task automatic drive_page();
    for (int beat = 0; beat < PAGE_BEATS; beat++) begin
      if (beat > 0 && beat % LOAD_GAP == 0) shift(LOAD_WINDOW);
      page_valid = 1'b1;
      page_data = {$urandom, $urandom, $urandom, $urandom};
      page_last = (beat == PAGE_BEATS - 1);
      @(negedge clk);
      page_valid = 1'b0;
      page_last = 1'b0;
    end
  endtask

  initial begin
    // From the first edge, with the enables still unknown and rst_n low
    shift(64);

    idle(8);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    idle(32);

    // Short windows between capture cycles, then a long one
    shift(1);
    idle(1);
    shift(2);
    idle(2);
    shift(3);
    idle(1);
    shift(500);
    idle(16);

    // Windows in a page load. The scan clock also reaches the gated register banks, so the engine's
    // state is lost, and the page is reset as a tester would after a scan test.
    drive_page();
    rst_n = 1'b0;
    idle(16);
    rst_n = 1'b1;
    idle(64);

    $display("SHIFT BENCH DONE %0d windows %0d edges", windows, edges);
    $finish;
  end

endmodule
