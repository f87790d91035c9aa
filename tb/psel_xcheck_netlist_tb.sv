// Four-state reset check of the placed or routed netlist, from power-up and after rst_n in mid-page
`timescale 1ns/1ps

module psel_xcheck_netlist_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.1;
  localparam int PAGE_BEATS = 256;
  localparam int HIST_BEATS = 80;
  localparam int MAX_TOKENS = 4096;
  // From power-up the outputs are judged from this edge of their clock on, counted from time 0 with
  // the resets low: two edges fill the synchronizer, the third takes the reset into the registers.
  // After that every edge is judged, through the reset in mid-page as well.
  localparam int FIRST_JUDGED_EDGE = 3;
  localparam int RESET_NS = 40;
  localparam int PAGE_TIMEOUT_CYCLES = 200000;
  localparam int CUT_AFTER_TOKENS = 100;
  localparam real TIME_LIMIT_NS = 400000.0;
  localparam logic [31:0] ID_READ = 32'h8000_0000;
  localparam logic [31:0] ID_ANSWER = 32'h0000_5E15;
  localparam logic [31:0] ID_REFUSED = 32'h4000_0000;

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

  // Unknown values, judged between the edges of their own clock
  int unknowns = 0;
  int clk_edges = 0;
  int ring_edges = 0;
  int judged = 0;
  string phase = "power-up";

  task automatic unknown(string what);
    unknowns++;
    if (unknowns <= 20) $display("XCHECK unknown %s at %0.3f ns (%s)", what, $realtime, phase);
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

  // Memory pins. The macro models act on an unknown enable as on 0 and drop a write to an unknown
  // address, so the bench judges the pins themselves: every enable, and the address and mask of an
  // enabled port.
  task automatic ram_pins(string name, logic ce, logic we, logic [7:0] addr);
    if ($isunknown(ce)) unknown({name, " ce_in"});
    if ($isunknown(we)) unknown({name, " we_in"});
    if (ce === 1'b1 && $isunknown(addr)) unknown({name, " addr_in with ce_in"});
  endtask

  task automatic regfile_pins(string name, logic ren, logic [6:0] raddr, logic wen, logic [6:0] waddr,
                              logic [63:0] wmask);
    if ($isunknown(ren)) unknown({name, " ren_in"});
    if ($isunknown(wen)) unknown({name, " wen_in"});
    if (ren === 1'b1 && $isunknown(raddr)) unknown({name, " raddr_in with ren_in"});
    if (wen === 1'b1 && $isunknown({waddr, wmask})) unknown({name, " waddr_in or wmask_in with wen_in"});
  endtask

  always @(negedge clk) begin
    if (clk_edges >= FIRST_JUDGED_EDGE) begin
      ram_pins("u_win0_even", dut.\u_win0_even/u_macro .ce_in, dut.\u_win0_even/u_macro .we_in,
               dut.\u_win0_even/u_macro .addr_in);
      ram_pins("u_win0_odd", dut.\u_win0_odd/u_macro .ce_in, dut.\u_win0_odd/u_macro .we_in,
               dut.\u_win0_odd/u_macro .addr_in);
      ram_pins("u_win1_even", dut.\u_win1_even/u_macro .ce_in, dut.\u_win1_even/u_macro .we_in,
               dut.\u_win1_even/u_macro .addr_in);
      ram_pins("u_win1_odd", dut.\u_win1_odd/u_macro .ce_in, dut.\u_win1_odd/u_macro .we_in,
               dut.\u_win1_odd/u_macro .addr_in);
      ram_pins("u_head", dut.\u_head/u_macro .ce_in, dut.\u_head/u_macro .we_in, dut.\u_head/u_macro .addr_in);
      ram_pins("u_cand0", dut.\u_cand0/u_macro .ce_in, dut.\u_cand0/u_macro .we_in, dut.\u_cand0/u_macro .addr_in);
      ram_pins("u_cand1", dut.\u_cand1/u_macro .ce_in, dut.\u_cand1/u_macro .we_in, dut.\u_cand1/u_macro .addr_in);
      ram_pins("u_choice", dut.\u_choice/u_macro .ce_in, dut.\u_choice/u_macro .we_in,
               dut.\u_choice/u_macro .addr_in);
      regfile_pins("u_seg_hist", dut.\u_seg_hist/u_macro .ren_in, dut.\u_seg_hist/u_macro .raddr_in,
                   dut.\u_seg_hist/u_macro .wen_in, dut.\u_seg_hist/u_macro .waddr_in,
                   dut.\u_seg_hist/u_macro .wmask_in);
      regfile_pins("u_page_hist", dut.\u_page_hist/u_macro .ren_in, dut.\u_page_hist/u_macro .raddr_in,
                   dut.\u_page_hist/u_macro .wen_in, dut.\u_page_hist/u_macro .waddr_in,
                   dut.\u_page_hist/u_macro .wmask_in);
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
  int ring_answers = 0;
  logic [31:0] ring_answer;
  int failures = 0;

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
    if (ring_out_valid === 1'b1 && ring_out_data[31] !== 1'b1) begin
      ring_answers++;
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

  task automatic fail(string message);
    failures++;
    $display("XCHECK FAIL %s", message);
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

  // A read of ID sent with hop count 0 in one slot; returns the answer
  task automatic ring_read_id(output logic [31:0] answer);
    int answered = ring_answers;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = ID_READ;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (64) begin
      if (ring_answers != answered) break;
      @(posedge ring_clk);
    end
    #1;
    answer = (ring_answers == answered + 1) ? ring_answer : 32'hxxxx_xxxx;
  endtask

  task automatic start_page();
    tokens = 0;
    token_errors = 0;
    hist_beats = 0;
    page_done = 1'b0;
  endtask

  task automatic finish_page(string name);
    int waited = 0;
    while (!page_done && waited < PAGE_TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (!page_done)
      fail($sformatf("%s: no hist_last within %0d cycles", name, PAGE_TIMEOUT_CYCLES));
    else if (tokens != expected_count || token_errors != 0 || hist_beats != HIST_BEATS)
      fail($sformatf("%s: %0d tokens (%0d expected, %0d differ), %0d histogram beats", name, tokens,
                     expected_count, token_errors, hist_beats));
  endtask

  task automatic check_id(string name, logic [31:0] answer, logic [31:0] expected);
    if (answer !== expected) fail($sformatf("%s: ring read of ID answered %08h, expected %08h", name, answer, expected));
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $display("XCHECK FAIL still running after %0.0f ns (%s)", TIME_LIMIT_NS, phase);
    $error("time limit");
    $finish;
  end

  initial begin
    logic [31:0] answer;
    void'($value$plusargs("case=%s", case_name));
    read_case();

    // Power-up, then one whole page and a register read
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = "first page";
    repeat (10) @(posedge ring_clk);
    start_page();
    fork
      send_page();
      ring_read_id(answer);
    join
    check_id("after power-up", answer, ID_ANSWER);
    finish_page("first page");

    // The same page cut by rst_n once tokens flow, with a register read while the engine is in reset
    phase = "cut page";
    start_page();
    send_page();
    wait (tokens >= CUT_AFTER_TOKENS);
    @(negedge clk);
    rst_n = 1'b0;
    phase = "rst_n low";
    repeat (3) @(posedge ring_clk);
    ring_read_id(answer);
    check_id("in reset", answer, ID_REFUSED);
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    phase = "page after reset";

    // A whole page after the release, then a register read
    repeat (10) @(posedge ring_clk);
    start_page();
    send_page();
    finish_page("page after reset");
    ring_read_id(answer);
    check_id("after reset", answer, ID_ANSWER);
    repeat (8) @(posedge ring_clk);

    if (unknowns != 0) fail($sformatf("%0d unknown samples of %0d", unknowns, judged));
    if (failures != 0) $error("netlist four-state check failed");
    else $display("XCHECK PASS 0 unknown samples of %0d, case %s, %0d tokens a page, rst_n after %0d tokens",
                  judged, case_name, expected_count, CUT_AFTER_TOKENS);
    $finish;
  end

endmodule
