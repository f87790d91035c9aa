// Sampling cycle of CONTROL.FIXED_PASS_A, placed from internal signals of psel (read only)
`timescale 1ns/1ps

module psel_control_sampling_tb;

  localparam int PAGE_BEATS = 256;
  localparam int SEGMENT = 512;
  localparam int SEGMENTS = 8;
  localparam int HIST_BEATS = 80;
  localparam int MAX_TOKENS = 4096;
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

  // Writes caught by ring_rst_n. T is the take edge, the ring edge that takes the write and turns the
  // request toggle, E1 the first clk edge after T (measured at T from the last clk edge and the clk
  // period), where the clk half first samples the toggle, and X = E1 + (take latency - 1) periods the
  // execute edge. The fall is placed from these:
  //   A  T + min(0.3, (E1 - T) / 2): reaches clk one edge ahead of the toggle, write not done.
  //   B  E1 + min(0.225, period / 2): the toggle is one edge ahead, the write executes.
  //   C  1.0 ns after the first ring edge after X: executed, response still held in the ring node.
  // At 1.25 ns E1 - T is 0.775 ns, so A, B and C fall 0.3, 1.0 and 6.0 ns after T. The slot is moved
  // on until E1 - T is at least CAUGHT_GAP ns, so that A has room on both sides. The outcome expected
  // follows from the edges seen: done if a clk edge came between T and the fall, executed by the fall
  // if X had passed. CAUGHT_LEAD is in clk cycles; sampling cycle 3 must come after the fall (checked).
  localparam int CAUGHT = 3;
  localparam real RING_RESET_WIDTH = 25.0;
  localparam int CAUGHT_LEAD = 8;
  localparam real CAUGHT_A = 0.3;
  localparam real CAUGHT_B = 0.225;
  localparam real CAUGHT_C = 1.0;
  localparam real CAUGHT_GAP = 0.2;
  string caught_name [CAUGHT] = '{"A", "B", "C"};
  bit caught_done;
  longint caught_fall_edge;

  // Caught writes of PAGES. The page is counted COUNT_LAG edges after the planned execute edge, ahead of
  // the edge at which the clk half would execute the request again if the ring reset left it armed
  // (checked). That edge lies as many clk edges after the execute edge as fit in 3 ring periods or more:
  // 12 at 1.25 ns, 14 at 1.0666 ns.
  localparam int COUNT_LAG = 5;
  logic [15:0] pages_value [CAUGHT] = '{16'h1000, 16'h2000, 16'h3000};

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("SAMPLING ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks: clk from +period_ns (1.25 ns by default, as in psel_tb), ring_clk at 5 ns. No ratio is
  // assumed: ring slots and ring_rst_n falls are planned from the edge times measured below. At 1.25 ns
  // every ring_clk edge falls 0.475 ns after a clk edge; at other periods the offset moves edge by edge.
  real clk_period = 1.25;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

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

  // Simulation time in ps, the unit of every edge time below
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // clk edge count and the time of the last edge, and the internal events read from the engine and the
  // register block
  longint clk_edge = 0;
  longint clk_ps = -1;
  longint clk_period_ps = 0;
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
    if (clk_ps >= 0) clk_period_ps = now_ps() - clk_ps;
    clk_ps = now_ps();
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
  longint ring_ps = -1;
  longint ring_period_ps = 0;
  longint ring_clk_edge = 0;
  longint request_ring_edge = -1;
  longint request_clk_edge = -1;
  longint take_clk_edge = -1;
  logic [31:0] response = '0;
  bit responded = 1'b0;
  bit ring_quiet = 1'b0;
  int quiet_words = 0;
  longint toggle_drop_edge = -1;

  // clk edge just ahead of the ring edge at which the ring reset turns the request toggle to 0
  always @(negedge dut.u_ring.req_toggle) if (ring_quiet && toggle_drop_edge < 0) toggle_drop_edge = clk_edge;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_ps >= 0) ring_period_ps = now_ps() - ring_ps;
    ring_ps = now_ps();
    ring_clk_edge = clk_edge;
    if (ring_edge == request_ring_edge + 1) take_clk_edge = clk_edge;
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

  // Ring edge r from the measured periods: the time from it to the next clk edge, and the clk edge
  // count when it comes (ring_clk_edge then). clk_edge and clk_ps, like ring_edge and ring_ps, change
  // together, so either pair may be read in the time step of its edge.
  function automatic longint clk_gap_ps(longint r);
    longint after;
    after = ring_ps + (r - ring_edge) * ring_period_ps - clk_ps;
    if (after % clk_period_ps == 0) fail($sformatf("bench: ring edge %0d falls on a clk edge", r));
    return clk_period_ps - after % clk_period_ps;
  endfunction

  function automatic longint clk_edges_at(longint r);
    void'(clk_gap_ps(r));
    return clk_edge + (ring_ps + (r - ring_edge) * ring_period_ps - clk_ps) / clk_period_ps;
  endfunction

  // Ring edges that span n clk cycles, rounded down
  function automatic longint ring_edges_for(longint n);
    return n * clk_period_ps / ring_period_ps;
  endfunction

  // Slot of a caught write: the first from `from` on whose take edge (the next ring edge) lies at least
  // CAUGHT_GAP ahead of a clk edge
  function automatic longint caught_slot(longint from);
    longint slot;
    slot = from;
    while (clk_gap_ps(slot + 1) < longint'(CAUGHT_GAP * 1000.0) && slot < from + 64) slot++;
    if (slot == from + 64) fail($sformatf("bench: no take edge %0.3f ns ahead of a clk edge", CAUGHT_GAP));
    else if (slot != from)
      $display("SAMPLING caught slot %0d, not %0d: the take edge of slot %0d lies %0.3f ns ahead of a clk edge", slot, from,
               from, real'(clk_gap_ps(from + 1)) / 1000.0);
    return slot;
  endfunction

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

  // Write sampled at ring edge `at`, with ring_rst_n pulsed while it is pending, falling at placement
  // A, B or C from the take edge (see CAUGHT). Sets caught_done, the outcome that the edges give.
  task automatic caught_write(string label, int placement, longint at, logic [7:0] address, logic [15:0] data,
                              longint execute_latency);
    longint take_edge;
    longint take_clk;
    longint offset_ps;
    longint gap_ps;
    longint execute_ps;
    longint fall_ps;
    longint fall_edge;
    longint rise_edge;
    realtime fall_time;
    real caught_fall;
    bit executed;
    string state;

    write_edge = -1;
    send_request(1'b1, address, data, at);
    take_edge = request_ring_edge + 1;
    @(posedge ring_clk);

    // Times from T in ps: E1 at gap_ps, the execute edge at execute_ps
    take_clk = clk_edge;
    offset_ps = now_ps() - clk_ps;
    gap_ps = clk_period_ps - offset_ps;
    execute_ps = gap_ps + (execute_latency - 1) * clk_period_ps;
    case (placement)
      0: fall_ps = longint'(CAUGHT_A * 1000.0) < gap_ps / 2 ? longint'(CAUGHT_A * 1000.0) : gap_ps / 2;
      1: fall_ps = gap_ps + (longint'(CAUGHT_B * 1000.0) < clk_period_ps / 2 ? longint'(CAUGHT_B * 1000.0) : clk_period_ps / 2);
      default: fall_ps = (execute_ps / ring_period_ps + 1) * ring_period_ps + longint'(CAUGHT_C * 1000.0);
    endcase
    caught_fall = real'(fall_ps) / 1000.0;
    #(caught_fall);
    toggle_drop_edge = -1;
    caught_fall_edge = clk_edge;
    caught_done = clk_edge > take_clk;
    executed = clk_edge >= take_clk + execute_latency;
    $display("SAMPLING %s placement: take edge %0.3f ns after clk edge %0d, E1 %0.3f ns and the execute edge %0.3f ns after it, fall %0.3f ns after it with %0d clk edges between (write %s, %s)",
             label, real'(offset_ps) / 1000.0, take_clk, real'(gap_ps) / 1000.0, real'(execute_ps) / 1000.0, caught_fall,
             clk_edge - take_clk, caught_done ? "done" : "not done", executed ? "executed" : "not executed");
    if (dut.u_ring.pending !== 1'b1 || responded)
      fail($sformatf("bench: %s: the write is not pending %0.1f ns after ring edge %0d", label, caught_fall,
                     take_edge));
    state = write_edge >= 0 ? "executed on clk, response not sent" : "taken, not executed";
    if ((write_edge >= 0) != executed)
      fail($sformatf("%s: write %s at the fall, the edges give %s", label, write_edge >= 0 ? "executed" : "not executed",
                     executed ? "executed" : "not executed"));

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
             label, take_edge, caught_fall, RING_RESET_WIDTH, state);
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
    longint take_latency;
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
    $display("SAMPLING clocks: clk %0.3f ns (+period_ns %0.4f), ring_clk %0.3f ns, measured", real'(clk_period_ps) / 1000.0,
             clk_period, real'(ring_period_ps) / 1000.0);

    // Calibration: the delay from each release to its sampling cycle, and the ring latency of a write.
    // The latency from the ring edge that samples the write depends on where the take edge falls
    // between clk edges; the trials plan from the take edge, take_latency edges ahead of the execute
    // edge at any period.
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
    take_latency = execute_edge - take_clk_edge;
    $display("SAMPLING calibration: sampling cycle %0d, %0d and %0d cycles after the release for segment 1, segment 3 and the end of segment 7, write executed %0d cycles after its ring edge",
             delay[1], delay[3], delay[SEGMENTS], latency);

    for (int n = 0; n < TRIALS; n++) begin
      target = trial_target[n];
      load_expected(trial_case[n]);
      label = $sformatf("%s (%s)", trial_name(n), expected_name);
      start_page(target == 1);
      hold_for(target);
      slot = ring_edge + ring_edges_for(delay[target] + 40);
      execute_plan = clk_edges_at(slot + 1) + take_latency;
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
      slot = caught_slot(ring_edge + ring_edges_for(delay[3] + 40));
      execute_plan = clk_edges_at(slot + 1) + take_latency;
      sample_plan = execute_plan + CAUGHT_LEAD;
      release_plan = sample_plan - delay[3];
      execute_edge = -1;
      change_edge = -1;
      control_executes = 0;
      quiet_words = 0;
      fork
        release_at(release_plan);
        caught_write($sformatf("ring reset %s", caught_name[p]), p, slot, REG_CONTROL, 16'h0001, take_latency);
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
      if (sample_at[3] <= caught_fall_edge)
        fail($sformatf("bench: trial ring reset %s: sampling cycle 3 at edge %0d, not after the fall", caught_name[p], sample_at[3]));
      if (done != caught_done)
        fail($sformatf("trial ring reset %s: write %s, the edges give %s", caught_name[p], done ? "done" : "not done",
                       caught_done ? "done" : "not done"));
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
      slot = caught_slot(ring_edge + 4);
      execute_plan = clk_edges_at(slot + 1) + take_latency;
      count_plan = execute_plan + COUNT_LAG;
      pages_executes = 0;
      pages_edge = -1;
      count_edge = -1;
      quiet_words = 0;
      fork
        release_at(count_plan - 1);
        caught_write(label, p, slot, REG_PAGES, pages_value[p], take_latency);
      join
      wait (hist_count == HIST_BEATS);
      read_register(REG_PAGES, pages_after);

      // A toggle that falls at a ring edge reaches the execute cycle take_latency clk edges later
      second_plan = toggle_drop_edge < 0 ? -1 : toggle_drop_edge + take_latency;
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
      if (done != caught_done)
        fail($sformatf("trial %s: write %s, the edges give %s", label, done ? "done" : "not done",
                       caught_done ? "done" : "not done"));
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
