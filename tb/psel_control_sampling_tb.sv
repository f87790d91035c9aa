// Sampling cycle of CONTROL.FIXED_PASS_A, placed from internal signals of psel (read only)
`timescale 1ns/1ps

module psel_control_sampling_tb;

  localparam int PAGE_BEATS = 256;
  localparam int SEGMENT = 512;
  localparam int HIST_BEATS = 80;
  localparam int MAX_TOKENS = 4096;
  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.1;
  localparam logic [7:0] REG_CONTROL = 8'h07;

  // The segment whose sample is aimed at. Trace B of segment - 2 is held until the engine waits.
  localparam int TARGET = 3;
  localparam int HOLD_AT = (TARGET - 2) * SEGMENT + 64;
  localparam int IDLE_WAIT = 3000;
  localparam int RESPONSE_TIMEOUT = 64;

  // Trials: the write executes this many cycles after the sampling cycle of TARGET
  localparam int TRIALS = 3;
  int trial_offset [TRIALS] = '{-1, 0, 1};
  string trial_case [TRIALS] = '{"text_fixed3", "text_fixed4", "text_fixed4"};

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("SAMPLING ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks: 5.0 ns is exactly four clk periods, so every ring_clk edge falls 0.475 ns after a clk edge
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
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] page_data = '0;
  logic page_valid = 1'b0;
  logic page_last = 1'b0;
  wire page_ready;
  wire [31:0] tok_data;
  wire tok_valid;
  wire tok_last;
  logic tok_ready = 1'b0;
  wire [63:0] hist_data;
  wire hist_valid;
  wire hist_last;
  logic hist_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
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
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Case files
  logic [127:0] page [PAGE_BEATS];
  logic [31:0] expected_token [MAX_TOKENS];
  int expected_tokens = 0;
  logic [63:0] expected_hist [HIST_BEATS];

  task automatic load_expected(string name);
    int fd;
    int count;
    logic [31:0] word;
    logic [63:0] beat;
    fd = $fopen({"tests/cases/", name, ".tok.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".tok.hex"});
      expected_tokens = 0;
      return;
    end
    void'($fscanf(fd, "%h", word));
    expected_tokens = int'(word);
    count = 0;
    while (count < MAX_TOKENS && $fscanf(fd, "%h", word) == 1) begin
      expected_token[count] = word;
      count++;
    end
    $fclose(fd);
    if (count != expected_tokens || count == 0) fail($sformatf("%s.tok.hex holds %0d tokens", name, count));
    fd = $fopen({"tests/cases/", name, ".hist.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".hist.hex"});
      return;
    end
    count = 0;
    while (count < HIST_BEATS && $fscanf(fd, "%h", beat) == 1) begin
      expected_hist[count] = beat;
      count++;
    end
    $fclose(fd);
    if (count != HIST_BEATS) fail($sformatf("%s.hist.hex holds %0d beats", name, count));
  endtask

  task automatic load_page(string name);
    int fd;
    int count;
    logic [127:0] beat;
    fd = $fopen({"tests/cases/", name, ".page.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".page.hex"});
      return;
    end
    count = 0;
    while (count < PAGE_BEATS && $fscanf(fd, "%h", beat) == 1) begin
      page[count] = beat;
      count++;
    end
    $fclose(fd);
    if (count != PAGE_BEATS) fail($sformatf("%s.page.hex holds %0d beats", name, count));
  endtask

  // clk edge count, and the internal events read from the engine and the register block
  longint clk_edge = 0;
  longint sample_edge = -1;
  longint execute_edge = -1;
  longint release_edge = -1;
  bit hold = 1'b0;
  bit releasing = 1'b0;

  always @(posedge clk) begin
    clk_edge++;
    if (dut.u_seq.cost_done === 1'b1 && dut.u_seq.cost_step == 5'(2 * TARGET - 1)) sample_edge = clk_edge;
    if (dut.u_regs.execute === 1'b1 && dut.u_regs.access_write === 1'b1 && dut.u_regs.access_addr == REG_CONTROL)
      execute_edge = clk_edge;
    if (releasing && tok_ready) begin
      release_edge = clk_edge;
      releasing = 1'b0;
    end
  end

  // Page source
  int beat_index = PAGE_BEATS;

  always @(posedge clk) if (page_valid && page_ready) beat_index++;

  always @(negedge clk) begin
    page_valid <= beat_index < PAGE_BEATS;
    page_data <= beat_index < PAGE_BEATS ? page[beat_index] : '0;
    page_last <= beat_index == PAGE_BEATS - 1;
  end

  // Token and histogram sinks, with the page position decoded from the tokens
  int token_count = 0;
  int token_errors = 0;
  int position = 0;
  int hist_count = 0;
  int hist_errors = 0;

  always @(negedge clk) tok_ready <= !hold;

  always @(posedge clk) begin
    if (tok_valid && tok_ready) begin
      if (token_count >= expected_tokens || tok_data !== expected_token[token_count]) begin
        if (token_errors == 0)
          $display("SAMPLING token %0d is %08h, expected %08h", token_count, tok_data,
                   token_count < expected_tokens ? expected_token[token_count] : 32'hx);
        token_errors++;
      end
      position += tok_data[30] ? int'(tok_data[7:0]) + 3 : 1;
      token_count++;
    end
    if (hist_valid && hist_ready) begin
      if (hist_count >= HIST_BEATS || hist_data !== expected_hist[hist_count]) hist_errors++;
      hist_count++;
    end
  end

  // Ring master: one request at a time, answered by the engine with hop count 0
  longint ring_edge = 0;
  longint ring_clk_edge = 0;
  longint request_ring_edge = -1;
  longint request_clk_edge = -1;
  logic [31:0] response = '0;
  bit responded = 1'b0;

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_clk_edge = clk_edge;
    if (ring_in_valid && ring_in_data[31]) begin
      request_ring_edge = ring_edge;
      request_clk_edge = clk_edge;
    end
    if (ring_out_valid === 1'b1 && !ring_out_data[31]) begin
      response = ring_out_data;
      responded = 1'b1;
    end
  end

  task automatic ring_step();
    @(posedge ring_clk);
    #(1.0);
  endtask

  // Drives a write so that it is sampled at ring edge `at`, then waits for its response
  task automatic write_control(logic [15:0] data, longint at = -1);
    int waited;
    if (at >= 0) begin
      while (ring_edge < at - 1) begin
        @(posedge ring_clk);
        #(1.0);
      end
      if (ring_edge != at - 1) fail($sformatf("bench: ring edge %0d missed", at));
    end else ring_step();
    responded = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = {2'b11, 4'd0, 2'b00, REG_CONTROL, data};
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!responded && waited < RESPONSE_TIMEOUT) begin
      ring_step();
      waited++;
    end
    if (!responded) fail("no response to a write of CONTROL");
    else if (response !== {2'b00, 6'd0, REG_CONTROL, data}) fail($sformatf("write of CONTROL answered with %08h", response));
  endtask

  // Sends the page and holds trace B of TARGET - 2 until the engine waits; release_at lets it go
  task automatic run_page(string expected);
    load_expected(expected);
    token_count = 0;
    token_errors = 0;
    position = 0;
    hist_count = 0;
    hist_errors = 0;
    sample_edge = -1;
    release_edge = -1;
    @(negedge clk);
    beat_index = 0;
    wait (position >= HOLD_AT);
    hold = 1'b1;
    repeat (IDLE_WAIT) @(posedge clk);
    if (dut.u_seq.cost_running !== 1'b0 || dut.u_seq.cost_step != 5'(2 * TARGET - 1) ||
        dut.u_seq.trace_step != 5'(2 * TARGET - 3))
      fail($sformatf("bench: the engine is not waiting in trace B of segment %0d (cost step %0d, trace step %0d)",
                     TARGET - 2, dut.u_seq.cost_step, dut.u_seq.trace_step));
  endtask

  // tok_ready rises at the falling edge before edge_number, so that edge is the first to take a token
  task automatic release_at(longint edge_number);
    if (edge_number <= clk_edge + 1) fail($sformatf("bench: release edge %0d already passed", edge_number));
    while (clk_edge < edge_number - 1) begin
      @(posedge clk);
      #(0.1);
    end
    releasing = 1'b1;
    hold = 1'b0;
  endtask

  task automatic finish_page(string label);
    wait (hist_count == HIST_BEATS);
    @(posedge clk);
    if (token_count != expected_tokens || token_errors != 0 || hist_errors != 0) begin
      fail($sformatf("%s: %0d tokens (%0d expected), %0d differ, %0d histogram beats differ", label, token_count,
                     expected_tokens, token_errors, hist_errors));
    end else $display("SAMPLING %s: %0d tokens and 80 histogram beats as expected", label, token_count);
  endtask

  initial begin : watchdog
    #(1_000_000.0);
    fail("watchdog: still running after 1 ms");
    $display("SAMPLING FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : main
    longint delay;
    longint latency;
    longint slot;
    longint execute_plan;
    longint sample_plan;
    longint release_plan;
    bit swap;

    swap = $test$plusargs("swap");
    if (swap) begin
      trial_case[0] = "text_fixed4";
      trial_case[1] = "text_fixed3";
      $display("SAMPLING the expectations of trials -1 and 0 swapped");
    end
    load_page("text");

    #(30.0);
    @(posedge clk);
    #(0.5);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // Calibration: the delay from release to the sampling cycle, and the ring latency of a write
    run_page("text");
    release_at(clk_edge + 10);
    wait (sample_edge >= 0);
    delay = sample_edge - release_edge;
    finish_page("calibration page, CONTROL 0");
    write_control(16'h0000);
    latency = execute_edge - request_clk_edge;
    $display("SAMPLING calibration: sampling cycle %0d cycles after the release, write executed %0d cycles after its ring edge",
             delay, latency);

    for (int n = 0; n < TRIALS; n++) begin
      run_page(trial_case[n]);
      slot = ring_edge + (delay + 40) / 4;
      execute_plan = ring_clk_edge + 4 * (slot - ring_edge) + latency;
      sample_plan = execute_plan - trial_offset[n];
      release_plan = sample_plan - delay;
      execute_edge = -1;
      fork
        release_at(release_plan);
        write_control(16'h0001, slot);
      join
      wait (sample_edge >= 0);
      $display("SAMPLING trial %0d: release at edge %0d, sampling cycle %0d (planned %0d), write executed at %0d (planned %0d)",
               trial_offset[n], release_edge, sample_edge, sample_plan, execute_edge, execute_plan);
      if (sample_edge != sample_plan || execute_edge != execute_plan || execute_edge - sample_edge != trial_offset[n])
        fail($sformatf("trial %0d: write executed %0d cycles after the sampling cycle", trial_offset[n],
                       execute_edge - sample_edge));
      finish_page($sformatf("trial %0d (%s)", trial_offset[n], trial_case[n]));
      write_control(16'h0000);
    end

    if (errors == 0) $display("SAMPLING PASS: 3 trials, write at -1, 0 and +1 cycles from the sampling cycle of segment %0d", TARGET);
    else $display("SAMPLING FAIL: %0d errors", errors);
    $finish;
  end

endmodule
