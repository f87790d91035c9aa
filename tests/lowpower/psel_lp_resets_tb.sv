// Reset testbench of psel_lp, run in lock-step with the released RTL
`timescale 1ns/1ps

module psel_lp_resets_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.1;
  localparam real RESET_NS = 25.0;
  localparam int PAGE_BEATS = 256;
  localparam int HIST_BEATS = 80;
  localparam int MAX_TOKENS = 4096;
  localparam int HISTORY = 28;
  localparam int ERROR_LIMIT = 20;
  localparam int WAIT_LIMIT = 40000;
  localparam real TIME_LIMIT_NS = 4.0e6;

  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_PAGES = 8'h02;
  localparam logic [7:0] REG_SCRATCH = 8'h06;
  localparam logic [7:0] REG_CONTROL = 8'h07;

  // Run control
  int errors = 0;

  function automatic void note(string message);
    $display("RESETS %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("RESETS ERROR %0.3f ns: %s", $realtime, message);
  endfunction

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

  // Inputs, shared by both engines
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

  // Outputs of psel_lp (dut) and of the released engine (reference)
  wire          page_ready, ref_page_ready;
  wire [31:0]   tok_data, ref_tok_data;
  wire          tok_valid, ref_tok_valid;
  wire          tok_last, ref_tok_last;
  wire [63:0]   hist_data, ref_hist_data;
  wire          hist_valid, ref_hist_valid;
  wire          hist_last, ref_hist_last;
  wire          ring_out_valid, ref_ring_out_valid;
  wire [31:0]   ring_out_data, ref_ring_out_data;
  wire [7:0]    scan_out, ref_scan_out;

  psel dut (
    .clk(clk), .rst_n(rst_n),
    .page_data(page_data), .page_valid(page_valid), .page_last(page_last), .page_ready(page_ready),
    .tok_data(tok_data), .tok_valid(tok_valid), .tok_last(tok_last), .tok_ready(tok_ready),
    .hist_data(hist_data), .hist_valid(hist_valid), .hist_last(hist_last), .hist_ready(hist_ready),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // The released RTL, its modules renamed ctl_* by the runner
  ctl_psel reference (
    .clk(clk), .rst_n(rst_n),
    .page_data(page_data), .page_valid(page_valid), .page_last(page_last), .page_ready(ref_page_ready),
    .tok_data(ref_tok_data), .tok_valid(ref_tok_valid), .tok_last(ref_tok_last), .tok_ready(tok_ready),
    .hist_data(ref_hist_data), .hist_valid(ref_hist_valid), .hist_last(ref_hist_last), .hist_ready(hist_ready),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ref_ring_out_valid), .ring_out_data(ref_ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(ref_scan_out)
  );

  // Cases
  localparam int CASES = 4;
  string case_name [CASES] = '{"text", "short", "mixed", "cand1"};
  logic [127:0] case_beat [CASES][PAGE_BEATS];
  logic [31:0] case_token [CASES][MAX_TOKENS];
  int case_tokens [CASES];
  logic [63:0] case_hist [CASES][HIST_BEATS];

  task automatic load_case(int index);
    int fd;
    int count;
    logic [127:0] beat;
    logic [63:0] hist;
    logic [31:0] word;
    string base;
    base = {"tests/cases/", case_name[index]};
    fd = $fopen({base, ".page.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", base, ".page.hex"});
      return;
    end
    count = 0;
    while ($fscanf(fd, "%h", beat) == 1) begin
      if (count < PAGE_BEATS) case_beat[index][count] = beat;
      count++;
    end
    $fclose(fd);
    if (count != PAGE_BEATS) fail($sformatf("%s.page.hex has %0d beats", base, count));
    fd = $fopen({base, ".tok.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", base, ".tok.hex"});
      return;
    end
    if ($fscanf(fd, "%h", word) != 1) fail({base, ".tok.hex has no count"});
    case_tokens[index] = int'(word);
    count = 0;
    while ($fscanf(fd, "%h", word) == 1) begin
      if (count < MAX_TOKENS) case_token[index][count] = word;
      count++;
    end
    $fclose(fd);
    if (count != case_tokens[index] || count < 1 || count > MAX_TOKENS)
      fail($sformatf("%s.tok.hex announces %0d tokens and holds %0d", base, case_tokens[index], count));
    fd = $fopen({base, ".hist.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", base, ".hist.hex"});
      return;
    end
    count = 0;
    while ($fscanf(fd, "%h", hist) == 1) begin
      if (count < HIST_BEATS) case_hist[index][count] = hist;
      count++;
    end
    $fclose(fd);
    if (count != HIST_BEATS) fail($sformatf("%s.hist.hex has %0d beats", base, count));
  endtask

  // Outputs in lock-step, from the end of the first reset on
  bit judged = 1'b0;
  longint clk_edge = 0;
  longint ring_edge = 0;
  int output_mismatches = 0;

  always @(posedge clk) clk_edge++;
  always @(posedge ring_clk) ring_edge++;

  function automatic void compare(string name, logic [127:0] value, logic [127:0] expected);
    if (value !== expected) begin
      output_mismatches++;
      fail($sformatf("%s is %h, the released engine's %h", name, value, expected));
    end
  endfunction

  always @(negedge clk) begin
    if (judged) begin
      compare("page_ready", page_ready, ref_page_ready);
      compare("tok_valid", tok_valid, ref_tok_valid);
      compare("tok_data", tok_data, ref_tok_data);
      compare("tok_last", tok_last, ref_tok_last);
      compare("hist_valid", hist_valid, ref_hist_valid);
      compare("hist_data", hist_data, ref_hist_data);
      compare("hist_last", hist_last, ref_hist_last);
      compare("scan_out", scan_out, ref_scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (judged) begin
      compare("ring_out_valid", ring_out_valid, ref_ring_out_valid);
      compare("ring_out_data", ring_out_data, ref_ring_out_data);
    end
  end

  // Gated banks in lock-step. A bank without a reset is compared once both engines have loaded it
  // since the last rst_n, because psel_lp also loads it while in reset. The cost history is
  // compared on the entries shifted in since its pass started.
  bit span_loaded = 1'b0;
  bit candidate_loaded = 1'b0;
  bit [4:0] slot_loaded = '0;
  int history_shifts = 0;
  int bank_mismatches = 0;
  int bank_compares = 0;

  function automatic void compare_bank(string name, bit equal);
    bank_compares++;
    if (!equal) begin
      bank_mismatches++;
      fail($sformatf("gated bank %s differs from the released engine's", name));
    end
  endfunction

  always @(posedge clk) begin
    if (reference.rst !== 1'b0) begin
      span_loaded <= 1'b0;
      candidate_loaded <= 1'b0;
      slot_loaded <= '0;
      history_shifts <= 0;
    end else begin
      if (reference.u_search.searching_q === 1'b1) span_loaded <= 1'b1;
      if (reference.u_search.even_active === 1'b1 && span_loaded) candidate_loaded <= 1'b1;
      if (reference.u_trace.fetch_pending === 1'b1)
        for (int k = 0; k < 5; k++) if (reference.u_trace.fill_slot == k) slot_loaded[k] <= 1'b1;
      if (reference.u_cost.cost_start === 1'b1) history_shifts <= 0;
      else if (dut.u_cost.pass_running === 1'b1 && history_shifts < HISTORY) history_shifts <= history_shifts + 1;
    end
  end

  always @(negedge clk) begin
    if (judged && dut.rst === 1'b0) begin
      compare_bank("u_lengths.code_lengths", dut.u_lengths.code_lengths === reference.u_lengths.code_lengths);
      if (reference.u_cost.fetch_valid === 1'b1 || reference.u_cost.offer_valid === 1'b1)
        compare_bank("u_cost.length_price", dut.u_cost.length_price === reference.u_cost.length_price);
      if (reference.u_cost.offer_valid === 1'b1)
        for (int n = 0; n < history_shifts; n++)
          compare_bank($sformatf("u_cost.cost_history entry %0d", n),
                       dut.u_cost.cost_history[14*n +: 14] === reference.u_cost.cost_history[14*n +: 14]);
      if (span_loaded)
        compare_bank("u_search span registers",
                     {dut.u_search.span0_q, dut.u_search.span1_q, dut.u_search.rotate0_q, dut.u_search.rotate1_q} ===
                     {reference.u_search.span0_q, reference.u_search.span1_q, reference.u_search.rotate0_q,
                      reference.u_search.rotate1_q});
      if (candidate_loaded)
        compare_bank("u_search candidate bytes",
                     {dut.u_search.cand0_bytes_q, dut.u_search.cand1_bytes_q} ===
                     {reference.u_search.cand0_bytes_q, reference.u_search.cand1_bytes_q});
      if (slot_loaded[0]) compare_bank("u_trace choice slot 0", dut.u_trace.choice_buffer[0].word === reference.u_trace.choice_buffer[0]);
      if (slot_loaded[1]) compare_bank("u_trace choice slot 1", dut.u_trace.choice_buffer[1].word === reference.u_trace.choice_buffer[1]);
      if (slot_loaded[2]) compare_bank("u_trace choice slot 2", dut.u_trace.choice_buffer[2].word === reference.u_trace.choice_buffer[2]);
      if (slot_loaded[3]) compare_bank("u_trace choice slot 3", dut.u_trace.choice_buffer[3].word === reference.u_trace.choice_buffer[3]);
      if (slot_loaded[4]) compare_bank("u_trace choice slot 4", dut.u_trace.choice_buffer[4].word === reference.u_trace.choice_buffer[4]);
    end
  end

  // Bank clocks in reset. Every bank gate must pass each clk edge that its bank takes in reset, so
  // that a reset reaches the bank.
  localparam int BANKS = 10;
  string bank_name [BANKS] = '{"u_lengths table", "u_cost price", "u_cost history", "u_search span",
                               "u_search candidate", "u_trace slot 0", "u_trace slot 1", "u_trace slot 2",
                               "u_trace slot 3", "u_trace slot 4"};
  wire [BANKS-1:0] bank_clock = {dut.u_trace.choice_buffer[4].word_clk, dut.u_trace.choice_buffer[3].word_clk,
                                 dut.u_trace.choice_buffer[2].word_clk, dut.u_trace.choice_buffer[1].word_clk,
                                 dut.u_trace.choice_buffer[0].word_clk, dut.u_search.candidate_clk,
                                 dut.u_search.span_clk, dut.u_cost.history_clk, dut.u_cost.price_clk,
                                 dut.u_lengths.table_clk};
  int reset_edges = 0;
  int bank_reset_edges [BANKS];
  int engine_resets_checked = 0;

  always @(posedge clk) if (dut.rst === 1'b1) reset_edges++;

  for (genvar b = 0; b < BANKS; b++) begin : bank_watch
    always @(posedge bank_clock[b]) if (dut.rst === 1'b1) bank_reset_edges[b]++;
  end

  // Out of reset a bank is clocked in exactly the cycles of its load condition, as the released
  // RTL has it
  wire [BANKS-1:0] bank_load = {
    reference.u_trace.fetch_pending === 1'b1 && reference.u_trace.fill_slot === 3'd4,
    reference.u_trace.fetch_pending === 1'b1 && reference.u_trace.fill_slot === 3'd3,
    reference.u_trace.fetch_pending === 1'b1 && reference.u_trace.fill_slot === 3'd2,
    reference.u_trace.fetch_pending === 1'b1 && reference.u_trace.fill_slot === 3'd1,
    reference.u_trace.fetch_pending === 1'b1 && reference.u_trace.fill_slot === 3'd0,
    reference.u_search.even_active === 1'b1, reference.u_search.searching_q === 1'b1,
    reference.u_cost.pass_running === 1'b1, reference.u_cost.cost_start === 1'b1,
    reference.u_lengths.load_fixed === 1'b1 || reference.u_lengths.level_valid === 1'b1};
  bit [BANKS-1:0] bank_expected = '0;
  bit [BANKS-1:0] bank_pulse = '0;
  bit bank_judged = 1'b0;
  int bank_clock_errors = 0;
  int bank_loads [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : bank_pulse_watch
    always @(posedge bank_clock[b]) bank_pulse[b] = 1'b1;
  end

  always @(posedge clk) begin
    bank_judged = judged && dut.rst === 1'b0;
    bank_expected = bank_load;
  end

  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_judged && bank_pulse[b] != bank_expected[b]) begin
        bank_clock_errors++;
        fail($sformatf("bank %s: %s at clk edge %0d", bank_name[b],
                       bank_pulse[b] ? "clock pulse without a load" : "load met a stopped clock", clk_edge));
      end
      if (bank_judged && bank_pulse[b]) bank_loads[b]++;
    end
    bank_pulse = '0;
  end

  task automatic clear_bank_counts();
    reset_edges = 0;
    for (int b = 0; b < BANKS; b++) bank_reset_edges[b] = 0;
  endtask

  task automatic check_bank_counts(string reset_name);
    if (reset_edges < 2) fail($sformatf("%s: only %0d clk edges in reset", reset_name, reset_edges));
    for (int b = 0; b < BANKS; b++)
      if (bank_reset_edges[b] != reset_edges)
        fail($sformatf("%s: bank %s clocked at %0d of %0d clk edges in reset", reset_name, bank_name[b],
                       bank_reset_edges[b], reset_edges));
    engine_resets_checked++;
  endtask

  // Memory clock pins of psel_lp. An access meets a clock pulse at the macro's own pin, and after
  // each rst_n every pin must see its first access clocked.
  localparam int PINS = 12;
  string pin_name [PINS] = '{"u_win0_even clk", "u_win0_odd clk", "u_win1_even clk", "u_win1_odd clk",
                             "u_head clk", "u_cand0 clk", "u_cand1 clk", "u_choice clk", "u_seg_hist rclk",
                             "u_seg_hist wclk", "u_page_hist rclk", "u_page_hist wclk"};
  wire [PINS-1:0] pin_clock = {dut.u_page_hist.u_macro.wclk, dut.u_page_hist.u_macro.rclk,
                               dut.u_seg_hist.u_macro.wclk, dut.u_seg_hist.u_macro.rclk,
                               dut.u_choice.u_macro.clk, dut.u_cand1.u_macro.clk, dut.u_cand0.u_macro.clk,
                               dut.u_head.u_macro.clk, dut.u_win1_odd.u_macro.clk, dut.u_win1_even.u_macro.clk,
                               dut.u_win0_odd.u_macro.clk, dut.u_win0_even.u_macro.clk};
  wire [PINS-1:0] pin_enable = {dut.u_page_hist.u_macro.wen_in, dut.u_page_hist.u_macro.ren_in,
                                dut.u_seg_hist.u_macro.wen_in, dut.u_seg_hist.u_macro.ren_in,
                                dut.u_choice.u_macro.ce_in, dut.u_cand1.u_macro.ce_in, dut.u_cand0.u_macro.ce_in,
                                dut.u_head.u_macro.ce_in, dut.u_win1_odd.u_macro.ce_in, dut.u_win1_even.u_macro.ce_in,
                                dut.u_win0_odd.u_macro.ce_in, dut.u_win0_even.u_macro.ce_in};
  bit [PINS-1:0] pin_access = '0;
  bit [PINS-1:0] pin_pulse = '0;
  bit [PINS-1:0] pin_first_seen = '0;
  longint pin_first_edge [PINS];
  longint release_edge = 0;
  int missed_accesses = 0;

  for (genvar p = 0; p < PINS; p++) begin : pin_watch
    always @(posedge pin_clock[p]) pin_pulse[p] = 1'b1;
  end

  always @(posedge clk) begin
    for (int p = 0; p < PINS; p++) pin_access[p] = judged && dut.rst === 1'b0 && pin_enable[p] === 1'b1;
  end

  always @(negedge clk) begin
    for (int p = 0; p < PINS; p++) begin
      if (pin_access[p] && !pin_pulse[p]) begin
        missed_accesses++;
        fail($sformatf("%s: access at clk edge %0d met a stopped clock", pin_name[p], clk_edge));
      end
      if (pin_access[p] && !pin_first_seen[p]) begin
        pin_first_seen[p] = 1'b1;
        pin_first_edge[p] = clk_edge;
      end
    end
    pin_access = '0;
    pin_pulse = '0;
  end

  task automatic check_pin_watch(string reset_name);
    string firsts;
    firsts = "";
    for (int p = 0; p < PINS; p++) begin
      if (!pin_first_seen[p]) fail($sformatf("%s: %s had no access after the release", reset_name, pin_name[p]));
      else firsts = {firsts, $sformatf(" %0d", pin_first_edge[p] - release_edge)};
    end
    note($sformatf("%s: first clocked access of each memory pin, clk edges after the release:%s", reset_name, firsts));
  endtask

  // Page source. A beat taken while rst_n is low is dropped with the page, so after an engine reset
  // the source starts its next page again, and it holds beat 0 on the port through the reset.
  int page_queue [$];
  int expected_pages [$];
  bit source_busy = 1'b0;
  int source_case = 0;
  int source_beat = 0;
  int gap_percent = 10;
  bit first_take_pending = 1'b0;
  int edges_since_release = 0;
  int first_take_edge = 0;

  always @(posedge clk) begin : page_source
    if (first_take_pending) edges_since_release++;
    if (page_valid && page_ready === 1'b1 && rst_n) begin
      if (first_take_pending) first_take_edge = edges_since_release;
      first_take_pending = 1'b0;
      source_beat++;
      if (source_beat == PAGE_BEATS) begin
        source_busy = 1'b0;
        expected_pages.push_back(source_case);
      end
    end
    if (!rst_n && source_busy && source_beat > 0) source_busy = 1'b0;
    if (!source_busy && page_queue.size() > 0) begin
      source_case = page_queue.pop_front();
      source_beat = 0;
      source_busy = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (source_busy && (!rst_n || source_beat == 0 || $urandom_range(99, 0) >= gap_percent)) begin
      page_valid <= 1'b1;
      page_data <= case_beat[source_case][source_beat];
      page_last <= source_beat == PAGE_BEATS - 1;
    end else begin
      page_valid <= 1'b0;
      page_data <= {$urandom, $urandom, $urandom, $urandom};
      page_last <= 1'b0;
    end
  end

  // Token and histogram sinks, checked against the case files
  int token_index = 0;
  int hist_index = 0;
  int pages_done = 0;
  bit token_hold = 1'b0;
  bit hist_hold = 1'b0;
  int ready_percent = 100;

  always @(negedge clk) begin
    tok_ready <= !token_hold && $urandom_range(99, 0) < ready_percent;
    hist_ready <= !hist_hold && $urandom_range(99, 0) < ready_percent;
  end

  always @(posedge clk) begin : sinks
    if (judged && tok_valid === 1'b1 && tok_ready) begin
      if (expected_pages.size() == 0) fail($sformatf("token %h with no page loaded", tok_data));
      else if (token_index >= case_tokens[expected_pages[0]])
        fail($sformatf("%s: token %0d past the page's %0d", case_name[expected_pages[0]], token_index,
                       case_tokens[expected_pages[0]]));
      else begin
        if (tok_data !== case_token[expected_pages[0]][token_index])
          fail($sformatf("%s: token %0d is %h, expected %h", case_name[expected_pages[0]], token_index, tok_data,
                         case_token[expected_pages[0]][token_index]));
        if (tok_last !== (token_index == case_tokens[expected_pages[0]] - 1))
          fail($sformatf("%s: tok_last %b at token %0d", case_name[expected_pages[0]], tok_last, token_index));
        token_index++;
      end
    end
    if (judged && hist_valid === 1'b1 && hist_ready) begin
      if (expected_pages.size() == 0) fail("histogram beat with no page loaded");
      else begin
        if (token_index != case_tokens[expected_pages[0]])
          fail($sformatf("%s: histogram after %0d tokens", case_name[expected_pages[0]], token_index));
        if (hist_data !== case_hist[expected_pages[0]][hist_index])
          fail($sformatf("%s: histogram beat %0d is %h, expected %h", case_name[expected_pages[0]], hist_index,
                         hist_data, case_hist[expected_pages[0]][hist_index]));
        if (hist_last !== (hist_index == HIST_BEATS - 1))
          fail($sformatf("%s: hist_last %b at beat %0d", case_name[expected_pages[0]], hist_last, hist_index));
        hist_index++;
        if (hist_index == HIST_BEATS) begin
          note($sformatf("page %s complete and exact", case_name[expected_pages[0]]));
          void'(expected_pages.pop_front());
          token_index = 0;
          hist_index = 0;
          pages_done++;
        end
      end
    end
    // Transfers go on until the reset reaches the engine, two clk edges after rst_n falls
    if (dut.rst === 1'b1) begin
      expected_pages.delete();
      token_index = 0;
      hist_index = 0;
    end
  end

  // Ring master, one request outstanding. Responses of this engine are counted and their read data
  // kept. Background traffic adds requests for the next hop and foreign responses.
  int responses = 0;
  logic [31:0] last_response = '0;
  bit chatter = 1'b0;
  bit chatter_idle = 1'b1;

  always @(posedge ring_clk) begin
    if (judged && ring_out_valid === 1'b1 && ring_out_data[31] === 1'b0 && ring_out_data[29:26] === 4'd0 &&
        ring_out_data[25:24] === 2'd0 && ring_out_data[23:16] !== 8'hEE) begin
      responses++;
      last_response = ring_out_data;
    end
  end

  task automatic ring_slot(bit valid, logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid <= valid;
    ring_in_data <= valid ? word : {$urandom};
    @(posedge ring_clk);
  endtask

  // Sends a request for this engine and waits up to 64 ring cycles for its response
  task automatic ring_request(bit write, logic [7:0] address, logic [15:0] data, output bit answered,
                              output logic [31:0] response);
    int seen;
    seen = responses;
    ring_slot(1'b1, {1'b1, write, 4'd0, 2'd0, address, data});
    ring_slot(1'b0, '0);
    answered = 1'b0;
    for (int n = 0; n < 64 && !answered; n++) begin
      if (responses != seen) answered = 1'b1;
      else ring_slot(1'b0, '0);
    end
    response = last_response;
  endtask

  task automatic ring_read(logic [7:0] address, logic [15:0] expected, string what);
    bit answered;
    logic [31:0] response;
    ring_request(1'b0, address, 16'd0, answered, response);
    if (!answered) fail({what, ": no response"});
    else if (response[30] || response[23:16] != address || response[15:0] != expected)
      fail($sformatf("%s: response %h, expected a read of %h from %h", what, response, expected, address));
  endtask

  initial begin : ring_chatter
    bit answered;
    logic [31:0] response;
    forever begin
      @(posedge ring_clk);
      if (chatter) begin
        chatter_idle = 1'b0;
        case ($urandom_range(3, 0))
          0: ring_request(1'b0, REG_STATUS, 16'd0, answered, response);
          1: ring_request(1'b1, REG_SCRATCH, 16'($urandom), answered, response);
          2: ring_slot(1'b1, {1'b1, 1'b0, 4'd1, 2'd0, REG_PAGES, 16'd0});
          default: ring_slot(1'b1, {1'b0, 1'b0, 4'd0, 2'd0, 8'hEE, 16'($urandom)});
        endcase
        repeat ($urandom_range(12, 2)) ring_slot(1'b0, '0);
        chatter_idle = 1'b1;
      end
    end
  end

  task automatic quiet_ring();
    chatter = 1'b0;
    wait (chatter_idle);
    @(posedge ring_clk);
  endtask

  // Waits, each bounded so that a stuck engine ends the run
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_pages(int count, string what);
    int n;
    n = 0;
    while (pages_done < count && n < 4 * WAIT_LIMIT) begin
      @(posedge clk);
      n++;
    end
    if (pages_done < count) fail($sformatf("%s: %0d pages complete, not %0d", what, pages_done, count));
  endtask

  bit ring_edge_two = 1'b0;

  // Reset placements, read from the released engine and the bench's own state
  localparam int PLACE_LOAD = 0;
  localparam int PLACE_SEARCH = 1;
  localparam int PLACE_COST = 2;
  localparam int PLACE_TRACE = 3;
  localparam int PLACE_HIST = 4;
  localparam int PLACE_RING = 5;
  string place_name [6] = '{"beat 100 of the page load", "the search of segment 0",
                            "a cost pass A beside a trace B", "trace B of segment 3",
                            "the histogram read-out", "trace B of segment 1"};

  function automatic bit placement_reached(int place);
    case (place)
      PLACE_LOAD: return source_case == 1 && source_busy && source_beat >= 100;
      PLACE_SEARCH: return reference.u_seq.search_running === 1'b1 && reference.u_seq.search_count == 0;
      PLACE_COST: return reference.u_seq.trace_step[0] === 1'b1 && reference.u_trace.active === 1'b1 &&
                          reference.u_seq.cost_running === 1'b1 && reference.u_seq.cost_step[0] === 1'b0;
      PLACE_TRACE: return reference.u_seq.trace_step == 7 && reference.u_trace.active === 1'b1;
      PLACE_HIST: return hist_valid === 1'b1 && expected_pages.size() > 0 && expected_pages[0] == 1;
      PLACE_RING: return reference.u_seq.trace_step == 3;
      default: return 1'b0;
    endcase
  endfunction

  task automatic wait_placement(int place);
    int waited;
    waited = 0;
    while (!placement_reached(place) && waited < 4 * WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!placement_reached(place)) fail({"placement not reached: ", place_name[place]});
  endtask

  // Engine reset alone: rst_n low for 25 ns between clk edges, then the next page waits on the port
  task automatic engine_reset(string what);
    @(negedge clk);
    note($sformatf("%s: rst_n falls with search_count %0d, cost_step %0d, trace_step %0d, trace active %b, ring request pending %b",
                   what, reference.u_seq.search_count, reference.u_seq.cost_step, reference.u_seq.trace_step,
                   reference.u_trace.active, reference.u_ring.pending));
    clear_bank_counts();
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = clk_edge;
    first_take_pending = 1'b1;
    edges_since_release = 0;
    first_take_edge = 0;
    pin_first_seen = '0;
    ring_edge_two = 1'b0;
    fork
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_edge_two = 1'b1;
      end
    join_none
    @(negedge dut.rst);
    check_bank_counts(what);
    note($sformatf("%s: rst_n released, %0d clk edges in reset", what, reset_edges));
  endtask

  // Ring reset alone, released just after a ring_clk edge so that edge 3 is two slots on
  task automatic ring_reset(string what);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge ring_clk);
    #0.2;
    ring_rst_n = 1'b1;
    note($sformatf("%s: ring_rst_n released", what));
  endtask

  // A page that a reset cuts, with a ring request pending in the engine, then the next page
  // waiting on the port for the first accepting clk edge (4) and a ring request at ring_clk edge 3
  task automatic cut_page(string what, int next_case);
    int done;
    done = pages_done;
    page_queue.push_back(next_case);
    quiet_ring();
    ring_slot(1'b1, {1'b1, 1'b0, 4'd0, 2'd0, REG_PAGES, 16'd0});
    ring_slot(1'b0, '0);
    engine_reset(what);
    token_hold = 1'b0;
    hist_hold = 1'b0;
    wait (ring_edge_two);
    ring_read(REG_SCRATCH, 16'd0, {what, ": SCRATCH at ring_clk edge 3"});
    ring_read(REG_CONTROL, 16'd0, {what, ": CONTROL after rst_n"});
    chatter = 1'b1;
    wait_until_pages(done + 1, what);
    if (first_take_edge != 4) fail($sformatf("%s: first beat taken at clk edge %0d", what, first_take_edge));
    else note($sformatf("%s: first beat of the next page taken at clk edge 4", what));
    check_pin_watch(what);
  endtask

  // Sequence
  initial begin : steps
    for (int c = 0; c < CASES; c++) load_case(c);

    // Power-up reset of both domains, then one page with ring traffic
    page_queue.push_back(0);
    #(RESET_NS);
    ring_rst_n = 1'b1;
    #(3 * RING_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = clk_edge;
    @(negedge dut.rst);
    repeat (3) @(posedge ring_clk);
    judged = 1'b1;
    ring_read(REG_SCRATCH, 16'd0, "SCRATCH after power-up");
    chatter = 1'b1;
    wait_until_pages(1, "first page");
    check_pin_watch("power-up");

    // rst_n alone in the page load, at beat 100
    gap_percent = 30;
    page_queue.push_back(1);
    wait_placement(PLACE_LOAD);
    cut_page("rst_n in the page load", 2);
    gap_percent = 0;

    // rst_n alone in the search of segment 0
    page_queue.push_back(3);
    wait_placement(PLACE_SEARCH);
    wait_clk(300);
    cut_page("rst_n in the search of segment 0", 0);

    // rst_n alone with a cost pass A beside the trace B of the segment before
    page_queue.push_back(2);
    wait_placement(PLACE_COST);
    wait_clk(40);
    cut_page("rst_n in cost pass A beside trace B", 1);

    // rst_n alone in trace B of segment 3 with the token port held, so the trace stalls
    ready_percent = 70;
    page_queue.push_back(0);
    wait_placement(PLACE_TRACE);
    wait_clk(200);
    token_hold = 1'b1;
    wait_clk(300);
    cut_page("rst_n in a held trace B", 3);

    // rst_n alone in the histogram read-out with the port held
    page_queue.push_back(1);
    wait_placement(PLACE_HIST);
    wait_clk(20);
    hist_hold = 1'b1;
    wait_clk(50);
    cut_page("rst_n in the histogram read-out", 0);
    ready_percent = 100;

    // ring_rst_n alone with a request pending in the ring node, mid-page. The engine goes on with
    // the page, and the first request after the release is sampled at ring_clk edge 3.
    begin
      int done;
      bit answered;
      logic [31:0] response;
      done = pages_done;
      page_queue.push_back(2);
      wait_placement(PLACE_RING);
      quiet_ring();
      ring_request(1'b1, REG_SCRATCH, 16'h1234, answered, response);
      if (!answered || response[30]) fail($sformatf("write of SCRATCH before ring_rst_n: %h", response));
      ring_slot(1'b1, {1'b1, 1'b1, 4'd0, 2'd0, REG_SCRATCH, 16'h5678});
      ring_slot(1'b0, '0);
      #0.1;
      if (reference.u_ring.pending !== 1'b1) fail("the write before ring_rst_n was not pending");
      ring_reset("ring_rst_n with a write pending");
      @(posedge ring_clk);
      @(posedge ring_clk);
      ring_request(1'b0, REG_SCRATCH, 16'd0, answered, response);
      // A write caught by the ring reset may or may not have been done
      if (!answered || response[30] || !(response[15:0] == 16'h1234 || response[15:0] == 16'h5678))
        fail($sformatf("SCRATCH at ring_clk edge 3 after ring_rst_n: %h (answered %b)", response, answered));
      else note($sformatf("ring_rst_n with a write pending: SCRATCH at ring_clk edge 3 reads %h", response[15:0]));
      chatter = 1'b1;
      wait_until_pages(done + 1, "page across ring_rst_n");
    end

    // ring_rst_n alone with the engine idle, then a read at edge 3
    begin
      bit answered;
      logic [31:0] response;
      quiet_ring();
      ring_request(1'b1, REG_SCRATCH, 16'h9ABC, answered, response);
      ring_reset("ring_rst_n with the engine idle");
      @(posedge ring_clk);
      @(posedge ring_clk);
      ring_read(REG_SCRATCH, 16'h9ABC, "SCRATCH at ring_clk edge 3 after ring_rst_n");
    end

    // A last page with traffic on both domains
    chatter = 1'b1;
    page_queue.push_back(3);
    wait_until_pages(pages_done + 1, "last page");
    quiet_ring();
    wait_clk(20);

    if (engine_resets_checked != 5) fail($sformatf("%0d engine resets checked, not 5", engine_resets_checked));
    if (pages_done != 8) fail($sformatf("%0d pages complete, not 8", pages_done));
    for (int b = 0; b < BANKS; b++) begin
      if (bank_loads[b] == 0) fail($sformatf("bank %s was never loaded out of reset", bank_name[b]));
      note($sformatf("bank %s clocked at %0d clk edges out of reset, each a load", bank_name[b], bank_loads[b]));
    end
    if (errors == 0)
      $display("RESETS PASS: %0d pages exact, 5 rst_n and 2 ring_rst_n in traffic, %0d ring responses, %0d bank compares, outputs in lock-step",
               pages_done, responses, bank_compares);
    else begin
      $display("RESETS FAIL: %0d errors (%0d output and %0d bank mismatches, %0d bank clock errors, %0d accesses on a stopped clock)",
               errors, output_mismatches, bank_mismatches, bank_clock_errors, missed_accesses);
      $error("psel_lp_resets_tb failed");
    end
    $finish;
  end

  initial begin : time_limit
    #(TIME_LIMIT_NS);
    fail("time limit");
    $display("RESETS FAIL: time limit with %0d errors", errors);
    $error("psel_lp_resets_tb failed");
    $finish;
  end

endmodule
