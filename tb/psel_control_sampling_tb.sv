// Sampling cycle of CONTROL.FIXED_PASS_A, placed from internal signals of psel (read only)
`timescale 1ns/1ps

module psel_control_sampling_tb;

  localparam int PAGE_BEATS = 256;
  localparam int SEGMENT = 512;
  localparam int SEGMENTS = 8;
  localparam int HIST_BEATS = 80;
  localparam int MAX_TOKENS = 4096;
  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.1;
  localparam logic [7:0] REG_PAGES = 8'h02;
  localparam logic [7:0] REG_SCRATCH = 8'h06;
  localparam logic [7:0] REG_CONTROL = 8'h07;
  localparam logic [15:0] SCRATCH_VALUE = 16'hA5C3;

  // Targets are numbered by the segment that a sampling cycle serves, 8 being the end of cost pass B
  // of segment 7. Target 1 is held at the page's last beat, target s > 1 in trace B of segment s - 2.
  localparam int HOLD_POSITION = 64;
  localparam int IDLE_WAIT = 3000;
  localparam int RESPONSE_TIMEOUT = 64;
  int calibrated [3] = '{1, 3, SEGMENTS};

  // Trials: the write executes `offset` cycles after the sampling cycle of the target, and trial_next
  // is the case of the page after
  localparam int TRIALS = 9;
  int trial_target [TRIALS] = '{3, 3, 3, 1, 1, 1, 8, 8, 8};
  int trial_offset [TRIALS] = '{-1, 0, 1, -1, 0, 1, -1, 0, 1};
  string trial_case [TRIALS] = '{"text_fixed3", "text_fixed4", "text_fixed4", "text_fixed1", "text_fixed2",
                                 "text_fixed2", "text", "text", "text"};
  string trial_next [TRIALS] = '{"", "", "", "", "", "", "text_fixed1", "text_fixed1", "text_fixed1"};

  // Writes caught by ring_rst_n, which falls this long after the ring edge that takes the write.
  // The next clk edge comes 0.775 ns after that ring edge. A fall before it reaches clk one edge ahead
  // of the request toggle, so the write is not done. At 1.0 ns the toggle is ahead and the write
  // executes, and at 6.0 ns it has executed and its response is still held in the ring node.
  localparam int CAUGHT = 3;
  localparam real RING_RESET_WIDTH = 25.0;
  localparam int CAUGHT_LEAD = 8;
  real caught_fall [CAUGHT] = '{0.3, 1.0, 6.0};
  string caught_name [CAUGHT] = '{"A", "B", "C"};

  // Caught writes of PAGES. The page is counted COUNT_LAG edges after the planned execute edge, ahead of
  // the edge at which the clk half would execute the request again if the ring reset left it armed.
  localparam int COUNT_LAG = 5;
  logic [15:0] pages_value [CAUGHT] = '{16'h1000, 16'h2000, 16'h3000};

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
  string expected_name = "";

  function automatic int token_length(logic [31:0] word);
    return word[30] ? int'(word[7:0]) + 3 : 1;
  endfunction

  task automatic load_expected(string name);
    int fd;
    int count;
    logic [31:0] word;
    logic [63:0] beat;

    expected_name = name;
    expected_tokens = 0;
    fd = $fopen({"tests/cases/", name, ".tok.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".tok.hex"});
      return;
    end
    void'($fscanf(fd, "%h", count));
    while (expected_tokens < MAX_TOKENS && $fscanf(fd, "%h", word) == 1) begin
      expected_token[expected_tokens] = word;
      expected_tokens++;
    end
    $fclose(fd);
    if (expected_tokens != count || expected_tokens == 0) fail($sformatf("%s.tok.hex holds %0d tokens", name, expected_tokens));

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

  // The text case with the bit from segment `from` on, SEGMENTS for none, or "" where none was generated
  function automatic string fixed_case(int from);
    case (from)
      1, 2, 3, 4: return $sformatf("text_fixed%0d", from);
      SEGMENTS: return "text";
      default: return "";
    endcase
  endfunction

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
  longint sample_at [SEGMENTS + 1];
  longint execute_edge = -1;
  logic execute_busy = 1'b0;
  longint release_edge = -1;
  longint last_beat_edge = -1;
  bit token_hold = 1'b0;
  bit page_hold = 1'b0;
  bit releasing = 1'b0;
  bit watching = 1'b0;
  logic control_before = 1'b0;
  bit control_written = 1'b0;
  longint change_edge = -1;
  int control_executes = 0;
  longint write_edge = -1;
  longint pages_edge = -1;
  int pages_executes = 0;
  longint count_edge = -1;

  wire register_write = dut.u_regs.execute === 1'b1 && dut.u_regs.access_write === 1'b1;
  wire control_write = register_write && dut.u_regs.access_addr == REG_CONTROL;
  wire pages_write = register_write && dut.u_regs.access_addr == REG_PAGES;

  always @(posedge clk) begin
    clk_edge++;
    if (dut.u_seq.cost_done === 1'b1 && dut.u_seq.cost_step[0] === 1'b1)
      sample_at[(int'(dut.u_seq.cost_step) + 1) / 2] = clk_edge;
    if (control_write) begin
      execute_edge = clk_edge;
      execute_busy = dut.u_seq.busy;
    end
    if (releasing && tok_ready) begin
      release_edge = clk_edge;
      releasing = 1'b0;
    end
    if (page_valid && page_ready && page_last) last_beat_edge = clk_edge;
    if (register_write) write_edge = clk_edge;
    if (pages_write) begin
      pages_edge = clk_edge;
      pages_executes++;
    end
    if (dut.u_regs.page_done === 1'b1) count_edge = clk_edge;

    // CONTROL changes only at the edge that ends the execute cycle of a write to it
    if (watching && dut.u_regs.control_fixed_pass_a !== control_before) begin
      if (!control_written) fail($sformatf("CONTROL went to %b with no write executed", dut.u_regs.control_fixed_pass_a));
      change_edge = clk_edge - 1;
    end
    control_before = dut.u_regs.control_fixed_pass_a;
    control_written = control_write;
    if (control_write) control_executes++;
  end

  // Page source, which can hold back the last beat
  int beat_index = PAGE_BEATS;

  always @(posedge clk) if (page_valid && page_ready) beat_index++;

  always @(negedge clk) begin
    page_valid <= beat_index < PAGE_BEATS && !(page_hold && beat_index == PAGE_BEATS - 1);
    page_data <= beat_index < PAGE_BEATS ? page[beat_index] : '0;
    page_last <= beat_index == PAGE_BEATS - 1;
  end

  // Token and histogram sinks, with the page position decoded from the tokens
  logic [31:0] received_token [MAX_TOKENS];
  logic [63:0] received_hist [HIST_BEATS];
  int token_count = 0;
  int position = 0;
  int hist_count = 0;
  bit hist_hold = 1'b0;

  always @(negedge clk) tok_ready <= !token_hold;
  always @(negedge clk) hist_ready <= !(hist_hold && hist_count == HIST_BEATS - 1);

  always @(posedge clk) begin
    if (tok_valid && tok_ready) begin
      if (token_count < MAX_TOKENS) received_token[token_count] = tok_data;
      position += token_length(tok_data);
      token_count++;
    end
    if (hist_valid && hist_ready) begin
      if (hist_count < HIST_BEATS) received_hist[hist_count] = hist_data;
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
  bit ring_quiet = 1'b0;
  int quiet_words = 0;
  longint toggle_drop_edge = -1;

  // clk edge just ahead of the ring edge at which the ring reset turns the request toggle to 0
  always @(negedge dut.u_ring.req_toggle) if (ring_quiet && toggle_drop_edge < 0) toggle_drop_edge = clk_edge;

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_clk_edge = clk_edge;
    if (ring_in_valid && ring_in_data[31] && ring_in_data[29:26] == 4'd0) begin
      request_ring_edge = ring_edge;
      request_clk_edge = clk_edge;
    end
    if (ring_quiet && ring_out_valid !== 1'b0) begin
      quiet_words++;
      fail($sformatf("ring node sent %08h while ring_rst_n was low or just after", ring_out_data));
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

  // Drives a request so that it is sampled at ring edge `at`, or at the next edge
  task automatic send_request(bit write, logic [7:0] address, logic [15:0] data, longint at = -1);
    if (at >= 0) begin
      while (ring_edge < at - 1) ring_step();
      if (ring_edge != at - 1) fail($sformatf("bench: ring edge %0d missed", at));
    end else ring_step();
    responded = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, write, 4'd0, 2'b00, address, data};
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic wait_response(string access, logic [7:0] address, logic [15:0] data, bit any_data = 1'b0);
    int waited;
    waited = 0;
    while (!responded && waited < RESPONSE_TIMEOUT) begin
      ring_step();
      waited++;
    end
    if (!responded) fail({"no response to ", access});
    else if (response[31:16] !== {2'b00, 6'd0, address} || (!any_data && response[15:0] !== data))
      fail($sformatf("%s answered with %08h", access, response));
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] value);
    send_request(1'b0, address, 16'h0000);
    wait_response($sformatf("a read of register %02h", address), address, 16'h0000, 1'b1);
    value = response[15:0];
  endtask

  task automatic write_control(logic [15:0] data, longint at = -1);
    send_request(1'b1, REG_CONTROL, data, at);
    wait_response("a write of CONTROL", REG_CONTROL, data);
  endtask

  // Sends the page, holding back its last beat when hold_last is set
  task automatic start_page(bit hold_last = 1'b0);
    token_count = 0;
    position = 0;
    hist_count = 0;
    for (int s = 0; s <= SEGMENTS; s++) sample_at[s] = -1;
    release_edge = -1;
    last_beat_edge = -1;
    page_hold = hold_last;
    @(negedge clk);
    beat_index = 0;
  endtask

  // Holds the page until the engine waits just ahead of the sampling cycle of target
  task automatic hold_for(int target);
    if (target > 1) begin
      wait (position >= (target - 2) * SEGMENT + HOLD_POSITION);
      token_hold = 1'b1;
    end
    repeat (IDLE_WAIT) @(posedge clk);
    if (target == 1) begin
      if (beat_index != PAGE_BEATS - 1 || dut.u_seq.page_loaded !== 1'b0 || dut.u_seq.clear_pending !== 3'b000 ||
          dut.u_seq.cost_step != 5'd0 || dut.u_seq.cost_running !== 1'b0)
        fail($sformatf("bench: the engine is not waiting for the last beat with its clears done (beat %0d, cost step %0d)",
                       beat_index, dut.u_seq.cost_step));
    end else if (dut.u_seq.cost_running !== 1'b0 || dut.u_seq.cost_step != 5'(2 * target - 1) ||
                 dut.u_seq.trace_step != 5'(2 * target - 3)) begin
      fail($sformatf("bench: the engine is not waiting in trace B of segment %0d (cost step %0d, trace step %0d)",
                     target - 2, dut.u_seq.cost_step, dut.u_seq.trace_step));
    end
  endtask

  // The held stream starts at the falling edge before edge_number, so that edge is the first to move
  task automatic release_at(longint edge_number);
    if (edge_number <= clk_edge + 1) fail($sformatf("bench: release edge %0d already passed", edge_number));
    while (clk_edge < edge_number - 1) begin
      @(posedge clk);
      #(0.1);
    end
    releasing = 1'b1;
    token_hold = 1'b0;
    page_hold = 1'b0;
    hist_hold = 1'b0;
  endtask

  task automatic finish_page(string label);
    int differing;
    int first;
    int first_segment;
    int hist_differing;
    int at;

    wait (hist_count == HIST_BEATS);
    @(posedge clk);
    differing = 0;
    first = -1;
    first_segment = -1;
    at = 0;
    for (int i = 0; i < token_count && i < MAX_TOKENS; i++) begin
      if (i >= expected_tokens || received_token[i] !== expected_token[i]) begin
        if (first < 0) begin
          first = i;
          first_segment = at / SEGMENT;
        end
        differing++;
      end
      at += token_length(received_token[i]);
    end
    hist_differing = 0;
    for (int w = 0; w < HIST_BEATS; w++) if (received_hist[w] !== expected_hist[w]) hist_differing++;
    if (first >= 0)
      $display("SAMPLING token %0d (segment %0d) is %08h, expected %08h", first, first_segment, received_token[first],
               first < expected_tokens ? expected_token[first] : 32'hx);
    if (token_count != expected_tokens || differing != 0 || hist_differing != 0) begin
      fail($sformatf("%s: %0d tokens (%0d expected), %0d differ, %0d histogram beats differ", label, token_count,
                     expected_tokens, differing, hist_differing));
    end else $display("SAMPLING %s: %0d tokens and 80 histogram beats as expected", label, token_count);
  endtask

  function automatic string trial_name(int n);
    if (trial_target[n] == 3) return $sformatf("trial %0d", trial_offset[n]);
    if (trial_target[n] == SEGMENTS) return $sformatf("trial %0d at the end of segment 7", trial_offset[n]);
    return $sformatf("trial %0d at segment %0d", trial_offset[n], trial_target[n]);
  endfunction

  // Write sampled at ring edge `at`, with ring_rst_n pulsed while it is pending
  task automatic caught_write(string label, int placement, longint at, logic [7:0] address, logic [15:0] data);
    longint take_edge;
    longint fall_edge;
    longint rise_edge;
    realtime fall_time;
    string state;

    write_edge = -1;
    send_request(1'b1, address, data, at);
    take_edge = request_ring_edge + 1;
    @(posedge ring_clk);
    #(caught_fall[placement]);
    toggle_drop_edge = -1;
    if (dut.u_ring.pending !== 1'b1 || responded)
      fail($sformatf("bench: %s: the write is not pending %0.1f ns after ring edge %0d", label, caught_fall[placement],
                     take_edge));
    state = write_edge >= 0 ? "executed on clk, response not sent" : "taken, not executed";

    // Words for the next hop arrive from the third ring edge after the fall to edge 2 after the release
    fall_time = $realtime;
    ring_rst_n = 1'b0;
    ring_quiet = 1'b1;
    fall_edge = ring_edge;
    while (ring_edge < fall_edge + 2) ring_step();
    ring_in_valid = 1'b1;
    ring_in_data = {2'b10, 4'd1, 2'b00, REG_SCRATCH, 16'h0000};
    #(fall_time + RING_RESET_WIDTH - $realtime);
    ring_rst_n = 1'b1;
    rise_edge = ring_edge;
    while (ring_edge < rise_edge + 2) ring_step();
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    while (ring_edge < rise_edge + 8) ring_step();
    ring_quiet = 1'b0;

    // Register values after the reset, read over the ring
    send_request(1'b0, REG_SCRATCH, 16'h0000);
    wait_response("a read of SCRATCH after ring_rst_n", REG_SCRATCH, SCRATCH_VALUE);
    send_request(1'b0, REG_CONTROL, 16'h0000);
    wait_response("a read of CONTROL after ring_rst_n", REG_CONTROL, {15'd0, dut.u_regs.control_fixed_pass_a});
    $display("SAMPLING %s: write taken at ring edge %0d, ring_rst_n low %0.1f ns after it for %0.1f ns (%s)",
             label, take_edge, caught_fall[placement], RING_RESET_WIDTH, state);
  endtask

  initial begin : watchdog
    #(1_000_000.0);
    fail("watchdog: still running after 1 ms");
    $display("SAMPLING FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : main
    longint delay [SEGMENTS + 1];
    longint latency;
    longint slot;
    longint execute_plan;
    longint sample_plan;
    longint release_plan;
    longint count_plan;
    longint second_plan;
    int target;
    string label;
    string outcomes;
    string pages_outcomes;
    string expected;
    bit done;
    int applies;
    logic [15:0] pages_before;
    logic [15:0] pages_after;

    if ($test$plusargs("swap")) begin
      trial_case[0] = "text_fixed4";
      trial_case[1] = "text_fixed3";
      $display("SAMPLING the expectations of trials -1 and 0 swapped");
    end
    if ($test$plusargs("bad_next_page")) begin
      trial_next[7] = "text";
      $display("SAMPLING the next page of trial 0 at the end of segment 7 expected as text");
    end
    load_page("text");

    #(30.0);
    @(posedge clk);
    #(0.5);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    watching = 1'b1;

    // Calibration: the delay from each release to its sampling cycle, and the ring latency of a write
    load_expected("text");
    start_page(1'b1);
    foreach (calibrated[i]) begin
      hold_for(calibrated[i]);
      release_at(clk_edge + 10);
      wait (sample_at[calibrated[i]] >= 0);
      delay[calibrated[i]] = sample_at[calibrated[i]] - release_edge;
    end
    finish_page("calibration page, CONTROL 0");
    write_control(16'h0000);
    latency = execute_edge - request_clk_edge;
    $display("SAMPLING calibration: sampling cycle %0d, %0d and %0d cycles after the release for segment 1, segment 3 and the end of segment 7, write executed %0d cycles after its ring edge",
             delay[1], delay[3], delay[SEGMENTS], latency);

    for (int n = 0; n < TRIALS; n++) begin
      target = trial_target[n];
      load_expected(trial_case[n]);
      label = $sformatf("%s (%s)", trial_name(n), expected_name);
      start_page(target == 1);
      hold_for(target);
      slot = ring_edge + (delay[target] + 40) / 4;
      execute_plan = ring_clk_edge + 4 * (slot - ring_edge) + latency;
      sample_plan = execute_plan - trial_offset[n];
      release_plan = sample_plan - delay[target];
      execute_edge = -1;
      fork
        release_at(release_plan);
        write_control(16'h0001, slot);
      join
      wait (sample_at[target] >= 0);
      $display("SAMPLING %s: release at edge %0d, sampling cycle %0d (planned %0d), write executed at %0d (planned %0d)",
               trial_name(n), release_edge, sample_at[target], sample_plan, execute_edge, execute_plan);
      if (sample_at[target] != sample_plan || execute_edge != execute_plan ||
          execute_edge - sample_at[target] != trial_offset[n])
        fail($sformatf("%s: write executed %0d cycles after the sampling cycle", trial_name(n),
                       execute_edge - sample_at[target]));
      if (target == 1 && last_beat_edge != release_edge)
        fail($sformatf("bench: %s: last beat taken at edge %0d, not at the release", trial_name(n), last_beat_edge));
      finish_page(label);
      if (trial_next[n] != "") begin
        load_expected(trial_next[n]);
        start_page();
        finish_page($sformatf("%s, next page (%s)", trial_name(n), expected_name));
      end
      write_control(16'h0000);
    end

    // Write executed with no page in the engine
    execute_edge = -1;
    write_control(16'h0001);
    $display("SAMPLING trial idle: write executed at edge %0d with STATUS busy %b", execute_edge, execute_busy);
    if (execute_busy !== 1'b0) fail("trial idle: a page was in the engine when the write executed");
    load_expected("text_fixed1");
    start_page();
    finish_page("trial idle (text_fixed1)");
    write_control(16'h0000);

    // Writes caught by ring_rst_n, planned to execute CAUGHT_LEAD cycles ahead of sampling cycle 3
    send_request(1'b1, REG_SCRATCH, SCRATCH_VALUE);
    wait_response("a write of SCRATCH", REG_SCRATCH, SCRATCH_VALUE);
    outcomes = "";
    for (int p = 0; p < CAUGHT; p++) begin
      start_page();
      hold_for(3);
      slot = ring_edge + (delay[3] + 40) / 4;
      execute_plan = ring_clk_edge + 4 * (slot - ring_edge) + latency;
      sample_plan = execute_plan + CAUGHT_LEAD;
      release_plan = sample_plan - delay[3];
      execute_edge = -1;
      change_edge = -1;
      control_executes = 0;
      quiet_words = 0;
      fork
        release_at(release_plan);
        caught_write($sformatf("ring reset %s", caught_name[p]), p, slot, REG_CONTROL, 16'h0001);
      join
      wait (hist_count == HIST_BEATS);

      // A done write applies from the first sampling cycle after the edge at which CONTROL changed
      done = dut.u_regs.control_fixed_pass_a === 1'b1;
      applies = SEGMENTS;
      if (done) begin
        applies = 1;
        while (applies < SEGMENTS && sample_at[applies] <= change_edge) applies++;
      end
      $display("SAMPLING trial ring reset %s: write %s (CONTROL %b, changed at edge %0d, planned %0d, %0d execute cycles seen), %s, sampling cycle 3 at edge %0d (planned %0d), %0d words out in the reset window",
               caught_name[p], done ? "done" : "not done", dut.u_regs.control_fixed_pass_a, change_edge, execute_plan,
               control_executes, applies < SEGMENTS ? $sformatf("applies from segment %0d", applies) : "applies to no segment",
               sample_at[3], sample_plan, quiet_words);
      if (sample_at[3] != sample_plan)
        fail($sformatf("trial ring reset %s: sampling cycle 3 at edge %0d, planned %0d", caught_name[p], sample_at[3], sample_plan));
      outcomes = {outcomes, $sformatf(" %s %s", caught_name[p], done ? "done" : "not done")};
      expected = fixed_case(applies);
      if (expected == "") fail($sformatf("trial ring reset %s: no case has the bit from segment %0d", caught_name[p], applies));
      else begin
        load_expected(expected);
        finish_page($sformatf("trial ring reset %s (%s)", caught_name[p], expected_name));
      end
      write_control(16'h0000);
    end

    // Writes of PAGES caught by ring_rst_n while the page's hist_last transfer is held back. The take
    // must turn the request toggle from 0 to 1, since the ring reset returns it to 0 and that change
    // must not reach the clk half as a new request.
    pages_outcomes = "";
    for (int p = 0; p < CAUGHT; p++) begin
      label = $sformatf("ring reset %s of PAGES", caught_name[p]);
      read_register(REG_PAGES, pages_before);
      if (dut.u_ring.req_toggle !== 1'b0) read_register(REG_PAGES, pages_before);
      load_expected("text");
      hist_hold = 1'b1;
      start_page();
      wait (hist_count == HIST_BEATS - 1);
      repeat (16) @(posedge clk);
      if (hist_valid !== 1'b1 || hist_last !== 1'b1 || hist_ready !== 1'b0)
        fail($sformatf("bench: %s: beat 79 is not waiting on hist_ready", label));
      slot = ring_edge + 4;
      execute_plan = ring_clk_edge + 4 * (slot - ring_edge) + latency;
      count_plan = execute_plan + COUNT_LAG;
      pages_executes = 0;
      pages_edge = -1;
      count_edge = -1;
      quiet_words = 0;
      fork
        release_at(count_plan - 1);
        caught_write(label, p, slot, REG_PAGES, pages_value[p]);
      join
      wait (hist_count == HIST_BEATS);
      read_register(REG_PAGES, pages_after);

      // A toggle that falls at a ring edge reaches the execute cycle latency - 4 clk edges later
      second_plan = toggle_drop_edge < 0 ? -1 : toggle_drop_edge + latency - 4;
      if (toggle_drop_edge < 0) fail($sformatf("bench: %s: the request toggle did not fall during the reset", label));
      if (count_edge != count_plan || count_edge >= second_plan)
        fail($sformatf("bench: %s: page counted at edge %0d, planned %0d, before %0d", label, count_edge, count_plan,
                       second_plan));
      done = pages_after === pages_value[p] + 16'd1;
      $display("SAMPLING trial %s: PAGES %04h before, write of %04h planned at edge %0d, page counted at edge %0d, a second execution would end at edge %0d, PAGES reads %04h, write %s (%0d execute cycles seen, last at edge %0d), %0d words out in the reset window",
               label, pages_before, pages_value[p], execute_plan, count_edge, second_plan, pages_after,
               done ? "done" : pages_after === pages_before + 16'd1 ? "not done" : "done twice or lost", pages_executes, pages_edge,
               quiet_words);
      if (pages_after !== pages_value[p] + 16'd1 && pages_after !== pages_before + 16'd1)
        fail($sformatf("trial %s: PAGES reads %04h, expected %04h (write done) or %04h (not done)", label, pages_after,
                       pages_value[p] + 16'd1, pages_before + 16'd1));
      pages_outcomes = {pages_outcomes, $sformatf(" %s %s", caught_name[p], done ? "done" : "not done")};
      finish_page($sformatf("trial %s (%s)", label, expected_name));
    end

    if (errors == 0)
      $display("SAMPLING PASS: %0d trials, write at -1, 0 and +1 cycles from the sampling cycles of segments 1 and 3 and the end of segment 7, one with no page in the engine, %0d writes of CONTROL caught by ring_rst_n (%s), %0d of PAGES (%s)",
               TRIALS + 1 + 2 * CAUGHT, CAUGHT, outcomes.substr(1, outcomes.len() - 1), CAUGHT,
               pages_outcomes.substr(1, pages_outcomes.len() - 1));
    else $display("SAMPLING FAIL: %0d errors", errors);
    $finish;
  end

endmodule
