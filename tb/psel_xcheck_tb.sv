// Four-state reset check of psel from an unknown start, through one page and one ring access
`timescale 1ns/1ps

module psel_xcheck_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.1;
  localparam int PAGE_BEATS = 256;
  localparam int HIST_BEATS = 80;
  localparam int MAX_TOKENS = 4096;
  // Outputs are judged from this edge of their clock on, counted from time 0 with the resets low:
  // two edges fill the synchronizer, the third takes the reset into the registers.
  localparam int FIRST_JUDGED_EDGE = 3;
  localparam int RESET_NS = 40;
  localparam int PAGE_TIMEOUT_CYCLES = 200000;

  string case_name = "mixed";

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
  logic [127:0] page_data = '0;
  logic         page_valid = 1'b0;
  logic         page_last = 1'b0;
  logic         tok_ready = 1'b1;
  logic         hist_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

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
    .page_data(page_data),
    .page_valid(page_valid),
    .page_last(page_last),
    .page_ready(page_ready),
    .tok_data(tok_data),
    .tok_valid(tok_valid),
    .tok_last(tok_last),
    .tok_ready(tok_ready),
    .hist_data(hist_data),
    .hist_valid(hist_valid),
    .hist_last(hist_last),
    .hist_ready(hist_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Unknown outputs, judged between the edges of their own clock
  int unknowns = 0;
  int clk_edges = 0;
  int ring_edges = 0;
  int judged = 0;

  task automatic unknown(string what);
    unknowns++;
    if (unknowns <= 20) $display("XCHECK unknown %s at %0.3f ns", what, $realtime);
  endtask

  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;

  always @(negedge clk) begin
    if (clk_edges >= FIRST_JUDGED_EDGE) begin
      judged++;
      if ($isunknown(page_ready)) unknown("page_ready");
      if ($isunknown(tok_valid)) unknown("tok_valid");
      if ($isunknown(tok_last)) unknown("tok_last");
      if ($isunknown(hist_valid)) unknown("hist_valid");
      if ($isunknown(hist_last)) unknown("hist_last");
      if (tok_valid === 1'b1 && $isunknown(tok_data)) unknown("tok_data with tok_valid");
      if (hist_valid === 1'b1 && $isunknown(hist_data)) unknown("hist_data with hist_valid");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= FIRST_JUDGED_EDGE) begin
      judged++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data with ring_out_valid");
    end
  end

  // Page source and token, histogram and ring sinks
  logic [127:0] beats [PAGE_BEATS];
  logic [31:0] expected_tokens [MAX_TOKENS];
  int expected_count = 0;
  int tokens = 0;
  int token_errors = 0;
  int hist_beats = 0;
  bit page_done = 1'b0;
  bit ring_answered = 1'b0;
  logic [31:0] ring_answer;

  always @(posedge clk) begin
    if (tok_valid === 1'b1 && tok_ready) begin
      if (tokens < expected_count && tok_data !== expected_tokens[tokens]) token_errors++;
      tokens++;
    end
    if (hist_valid === 1'b1 && hist_ready) begin
      hist_beats++;
      if (hist_last === 1'b1) page_done = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[31] === 1'b0 && !ring_answered) begin
      ring_answered = 1'b1;
      ring_answer = ring_out_data;
    end
  end

  task automatic read_case();
    int fd;
    int count;
    logic [31:0] word;
    fd = $fopen({"tests/cases/", case_name, ".page.hex"}, "r");
    if (fd == 0) $fatal(1, "XCHECK FAIL cannot open the page of case %s", case_name);
    count = 0;
    while (count < PAGE_BEATS && $fscanf(fd, "%h", beats[count]) == 1) count++;
    $fclose(fd);
    if (count != PAGE_BEATS) $fatal(1, "XCHECK FAIL case %s has %0d beats", case_name, count);
    fd = $fopen({"tests/cases/", case_name, ".tok.hex"}, "r");
    if (fd == 0) $fatal(1, "XCHECK FAIL cannot open the tokens of case %s", case_name);
    if ($fscanf(fd, "%h", word) != 1) $fatal(1, "XCHECK FAIL no token count in case %s", case_name);
    expected_count = int'(word);
    count = 0;
    while (count < MAX_TOKENS && $fscanf(fd, "%h", expected_tokens[count]) == 1) count++;
    $fclose(fd);
    if (count != expected_count) $fatal(1, "XCHECK FAIL case %s holds %0d of %0d tokens", case_name, count, expected_count);
  endtask

  // Inputs change at the falling edge of clk, clear of the sampling edges
  task automatic send_page();
    int beat = 0;
    while (beat < PAGE_BEATS) begin
      @(negedge clk);
      page_valid = 1'b1;
      page_data = beats[beat];
      page_last = (beat == PAGE_BEATS - 1);
      @(posedge clk);
      if (page_ready === 1'b1) beat++;
    end
    @(negedge clk);
    page_valid = 1'b0;
    page_last = 1'b0;
  endtask

  // A read of ID (0x00, reset value 0x5E15) sent with hop count 0, one slot
  task automatic ring_read_id();
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = 32'h8000_0000;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    int waited;
    void'($value$plusargs("case=%s", case_name));
    read_case();

    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Ring release edge 3 lies well inside ten ring_clk edges
    repeat (10) @(posedge ring_clk);
    fork
      send_page();
      ring_read_id();
    join

    waited = 0;
    while (!page_done && waited < PAGE_TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge ring_clk);

    if (unknowns != 0) begin
      $display("XCHECK FAIL %0d unknown control output samples of %0d", unknowns, judged);
      $error("unknown outputs");
    end else if (!page_done) begin
      $display("XCHECK FAIL no hist_last within %0d cycles of the page", PAGE_TIMEOUT_CYCLES);
      $error("page not finished");
    end else if (!ring_answered || ring_answer !== 32'h0000_5E15) begin
      $display("XCHECK FAIL ring read of ID answered %0s %08h", ring_answered ? "with" : "never,", ring_answer);
      $error("ring access");
    end else if (tokens != expected_count || token_errors != 0 || hist_beats != HIST_BEATS) begin
      $display("XCHECK FAIL %0d tokens (%0d expected, %0d differ), %0d histogram beats", tokens, expected_count,
               token_errors, hist_beats);
      $error("page output");
    end else begin
      $display("XCHECK PASS 0 unknown control output samples of %0d, case %s, %0d tokens, ring read 0x%04h",
               judged, case_name, tokens, ring_answer[15:0]);
    end
    $finish;
  end

endmodule
