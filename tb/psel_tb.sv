// Top-level testbench of psel
`timescale 1ns/1ps

module psel_tb;

  // Figures of the interface and the plan
  localparam int PAGE_BYTES = 4096;
  localparam int PAGE_BEATS = 256;
  localparam int SEGMENT = 512;
  localparam int HIST_BEATS = 80;
  localparam int HIST_INDICES = 320;
  localparam int MAX_MATCH = 32;
  localparam int MAX_TOKENS = 4096;
  localparam real RING_PERIOD = 5.0;
  localparam real RESET_MIN_NS = 20.0;
  localparam real RESET_NS = 25.0;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_PAGES = 8'h02;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h03;
  localparam logic [7:0] REG_PAGE_CYCLES = 8'h04;
  localparam logic [7:0] REG_PAGE_TOKENS = 8'h05;
  localparam logic [7:0] REG_SCRATCH = 8'h06;
  localparam logic [15:0] ID_VALUE = 16'h5E15;

  // Bench limits. The interface gives no response latency, so a response may take 64 ring_clk cycles, and
  // one that has been pending for 24 must take the next idle slot.
  localparam int ERROR_LIMIT = 10;
  localparam int RESPONSE_TIMEOUT = 64;
  localparam int RESPONSE_READY = 24;
  localparam int STALL_LIMIT = 20000;

  // Pages
  localparam int CASES = 10;
  localparam int TEXT = 0;
  localparam int RUNS = 1;
  localparam int RANDOM = 2;
  localparam int ZEROS = 3;
  localparam int SHORT = 4;
  localparam int MIXED = 5;
  localparam int CAND1 = 6;
  localparam int FAR = 7;
  localparam int DUAL = 8;
  localparam int DECOY = 9;
  string case_name [CASES] = '{"text", "runs", "random", "zeros", "short", "mixed", "cand1", "far", "dual", "decoy"};

  logic [127:0] case_beat [CASES][PAGE_BEATS];
  logic [31:0] case_token [CASES][MAX_TOKENS];
  int case_tokens [CASES];
  logic [63:0] case_hist [CASES][HIST_BEATS];

  // Run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  real time_limit_us = 1000.0;

  function automatic void note(string message);
    if (!finished) $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void end_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("psel_tb failed");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) end_run();
  endfunction

  // Random numbers
  function automatic int below(int limit);
    return int'($urandom_range(limit - 1, 0));
  endfunction

  // Clocks
  real clk_period = 1.25;

  // ring_clk starts 1.1 ns in, so that with a 1.25 ns clk its edges fall 0.475 ns after a clk edge.
  localparam real RING_PHASE = 1.1;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin : ring_clock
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
  logic hist_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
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

  // Deflate tables of the plan
  function automatic int distance_code(int distance);
    int code;
    int base;
    if (distance <= 4) return distance - 1;
    code = 4;
    base = 5;
    while (1) begin
      int span;
      span = 1 << (code / 2 - 1);
      if (distance < base + span) return code;
      base += span;
      code++;
    end
  endfunction

  function automatic int length_symbol(int length);
    if (length <= 10) return 254 + length;
    if (length <= 18) return 265 + (length - 11) / 2;
    return 269 + (length - 19) / 4;
  endfunction

  // Case files
  task automatic load_case(int index);
    int fd;
    int count;
    int expected;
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
    if (count != PAGE_BEATS) fail($sformatf("%s.page.hex has %0d beats, not %0d", base, count, PAGE_BEATS));

    fd = $fopen({base, ".tok.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", base, ".tok.hex"});
      return;
    end
    count = 0;
    expected = -1;
    if ($fscanf(fd, "%h", word) == 1) expected = int'(word);
    while ($fscanf(fd, "%h", word) == 1) begin
      if (count < MAX_TOKENS) case_token[index][count] = word;
      count++;
    end
    $fclose(fd);
    if (expected < 1 || expected > MAX_TOKENS || count != expected)
      fail($sformatf("%s.tok.hex announces %0d tokens and holds %0d", base, expected, count));
    case_tokens[index] = count;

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
    if (count != HIST_BEATS) fail($sformatf("%s.hist.hex has %0d beats, not %0d", base, count, HIST_BEATS));
  endtask

  // Reset width and running clocks
  real rst_fall_time = 0.0;
  real ring_rst_fall_time = 0.0;
  int rst_clk_edges = 0;
  int rst_ring_edges = 0;
  int ring_rst_clk_edges = 0;
  int ring_rst_ring_edges = 0;

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    rst_clk_edges = 0;
    rst_ring_edges = 0;
  end

  always @(negedge ring_rst_n) begin
    ring_rst_fall_time = $realtime;
    ring_rst_clk_edges = 0;
    ring_rst_ring_edges = 0;
  end

  always @(posedge rst_n) begin
    if ($realtime - rst_fall_time < RESET_MIN_NS || rst_clk_edges < RESET_MIN_NS / clk_period - 1 ||
        rst_ring_edges < RESET_MIN_NS / RING_PERIOD - 1)
      fail($sformatf("rst_n low for %0.3f ns with %0d clk and %0d ring_clk edges", $realtime - rst_fall_time,
                     rst_clk_edges, rst_ring_edges));
  end

  always @(posedge ring_rst_n) begin
    if ($realtime - ring_rst_fall_time < RESET_MIN_NS || ring_rst_clk_edges < RESET_MIN_NS / clk_period - 1 ||
        ring_rst_ring_edges < RESET_MIN_NS / RING_PERIOD - 1)
      fail($sformatf("ring_rst_n low for %0.3f ns with %0d clk and %0d ring_clk edges",
                     $realtime - ring_rst_fall_time, ring_rst_clk_edges, ring_rst_ring_edges));
  end

  // Page source
  localparam int JOB_NORMAL = 0;
  localparam int JOB_EARLY = 1;
  localparam int JOB_LATE = 2;

  int job_case [$];
  int job_kind [$];
  int job_argument [$];
  bit source_busy = 1'b0;
  int source_case = 0;
  int source_kind = 0;
  int source_beat = 0;
  int source_length = 0;
  int source_gap = 0;
  bit source_pause = 1'b0;
  int page_tag = -1;
  logic next_valid = 1'b0;
  logic [127:0] next_data = '0;
  logic next_last = 1'b0;
  int next_tag = -1;

  // The page buffer presents no beat until the engine's reset is in effect: before that the
  // engine's state is unknown and it may take a beat that the reset then drops.
  bit clk_judged = 1'b0;

  task automatic add_job(int index, int kind = JOB_NORMAL, int argument = 0);
    job_case.push_back(index);
    job_kind.push_back(kind);
    job_argument.push_back(argument);
  endtask

  always @(posedge clk) begin : page_source
    bit taken;
    taken = page_valid && page_ready === 1'b1;
    if (taken) begin
      source_beat++;
      if (source_beat == source_length) source_busy = 1'b0;
    end
    if (!page_valid || taken) begin
      if (!source_busy && job_case.size() > 0) begin
        int argument;
        source_case = job_case.pop_front();
        source_kind = job_kind.pop_front();
        argument = job_argument.pop_front();
        source_beat = 0;
        case (source_kind)
          JOB_EARLY: source_length = argument + 1;
          JOB_LATE: source_length = PAGE_BEATS + argument;
          default: source_length = PAGE_BEATS;
        endcase
        source_busy = 1'b1;
      end
      if (source_busy && !source_pause && clk_judged && below(100) >= source_gap) begin
        next_valid = 1'b1;
        next_data = case_beat[source_case][source_beat % PAGE_BEATS];
        next_last = source_beat == source_length - 1;
        next_tag = source_kind == JOB_NORMAL ? source_case : -1;
      end else begin
        next_valid = 1'b0;
        next_data = {$urandom, $urandom, $urandom, $urandom};
        next_last = 1'($urandom);
        next_tag = -1;
      end
    end
  end

  // Inputs change between clk edges, so that an output that follows one of them shows between edges.
  always @(negedge clk) begin
    page_valid <= next_valid;
    page_data <= next_data;
    page_last <= next_last;
    page_tag <= next_tag;
  end

  // Token and histogram sinks
  int token_mode = 0;
  int hist_mode = 0;
  bit token_hold = 1'b0;
  bit hist_hold = 1'b0;
  int token_run = 0;
  int hist_run = 0;
  bit tail_stalls = 1'b0;
  int token_tail_hold = 0;
  int hist_tail_hold = 0;

  function automatic int stretch();
    int pick;
    pick = below(100);
    if (pick < 40) return below(4);
    if (pick < 80) return 4 + below(60);
    return 100 + below(800);
  endfunction

  always @(negedge clk) begin : token_sink
    if (token_hold || token_tail_hold > 0) tok_ready <= 1'b0;
    else if (token_mode == 0) tok_ready <= 1'b1;
    else if (token_run > 0) token_run--;
    else begin
      tok_ready <= !tok_ready;
      token_run = stretch();
    end
  end

  always @(negedge clk) begin : hist_sink
    if (hist_hold || hist_tail_hold > 0) hist_ready <= 1'b0;
    else if (hist_mode == 0) hist_ready <= 1'b1;
    else if (hist_run > 0) hist_run--;
    else begin
      hist_ready <= !hist_ready;
      hist_run = stretch();
    end
  end

  // Engine model and stream checks on clk
  localparam int ENGINE_IDLE = 0;
  localparam int ENGINE_TOKENS = 1;
  localparam int ENGINE_HISTOGRAM = 2;

  longint clk_edge = 0;
  int rst_low = 0;
  int rst_high = 0;
  int engine = ENGINE_IDLE;
  int load_beat = 0;
  bit dropping = 1'b0;
  logic [7:0] load_bytes [PAGE_BYTES];
  logic [7:0] page_bytes [PAGE_BYTES];
  logic [7:0] rebuilt [PAGE_BYTES];
  int token_counts [HIST_INDICES];
  int held_case = -1;
  int token_index = 0;
  int decoded = 0;
  int hist_index = 0;
  longint page_first_edge = -1;
  longint last_hist_edge = -1;
  longint page_start_edge = 0;
  bit token_offered = 1'b0;
  logic [31:0] token_seen = '0;
  logic token_last_seen = 1'b0;
  bit hist_offered = 1'b0;
  logic [63:0] hist_seen = '0;
  logic hist_last_seen = 1'b0;
  int stall_cycles = 0;
  int pages_done = 0;
  int frames_dropped = 0;
  int pages_cut = 0;
  int max_page_cycles = 0;
  int first_cycle_beats = 0;
  bit rebuild_failed = 1'b0;

  // Register values as the specification predicts them
  logic [15:0] model_pages = '0;
  logic [15:0] model_frames = '0;
  logic [15:0] model_cycles = '0;
  logic [15:0] model_tokens = '0;
  logic [15:0] model_scratch = '0;

  function automatic string where_in_page();
    return $sformatf("page %s, token %0d, histogram beat %0d", held_case >= 0 ? case_name[held_case] : "?",
                     token_index, hist_index);
  endfunction

  function automatic void engine_reset_taken();
    if (engine != ENGINE_IDLE) begin
      pages_cut++;
      note($sformatf("rst_n cuts %s", where_in_page()));
    end
    engine = ENGINE_IDLE;
    load_beat = 0;
    dropping = 1'b0;
    page_first_edge = -1;
    last_hist_edge = -1;
    model_pages = '0;
    model_frames = '0;
    model_cycles = '0;
    model_tokens = '0;
    model_scratch = '0;
  endfunction

  function automatic void start_page();
    held_case = page_tag;
    for (int n = 0; n < PAGE_BYTES; n++) page_bytes[n] = load_bytes[n];
    if (held_case < 0) fail("bench: a complete page was loaded that is no case page");
    else
      for (int n = 0; n < PAGE_BYTES; n++)
        if (page_bytes[n] !== case_beat[held_case][n / 16][8 * (n % 16) +: 8]) begin
          fail($sformatf("bench: loaded page differs from %s at byte %0d", case_name[held_case], n));
          break;
        end
    for (int n = 0; n < HIST_INDICES; n++) token_counts[n] = 0;
    token_index = 0;
    decoded = 0;
    hist_index = 0;
    rebuild_failed = 1'b0;
    page_start_edge = page_first_edge > last_hist_edge ? page_first_edge : last_hist_edge;
    engine = ENGINE_TOKENS;
  endfunction

  function automatic void take_beat();
    if (load_beat == 0 && !dropping) page_first_edge = clk_edge;
    if (!dropping)
      for (int n = 0; n < 16; n++) load_bytes[16 * load_beat + n] = page_data[8 * n +: 8];
    if (dropping) begin
      if (page_last) begin
        dropping = 1'b0;
        load_beat = 0;
      end
    end else if (page_last && load_beat != PAGE_BEATS - 1) begin
      model_frames++;
      frames_dropped++;
      load_beat = 0;
    end else if (!page_last && load_beat == PAGE_BEATS - 1) begin
      model_frames++;
      frames_dropped++;
      dropping = 1'b1;
      load_beat = 0;
    end else if (page_last) begin
      load_beat = 0;
      start_page();
    end else
      load_beat++;
  endfunction

  function automatic void rebuild_check(int position, logic [7:0] value);
    rebuilt[position] = value;
    if (value !== page_bytes[position] && !rebuild_failed) begin
      rebuild_failed = 1'b1;
      fail($sformatf("%s: rebuilt byte %0d is %02h, page has %02h", where_in_page(), position, value,
                     page_bytes[position]));
    end
  endfunction

  function automatic void decode_token(logic [31:0] token);
    int distance;
    int length;
    int code;
    int symbol;
    distance = int'(token[19:8]);
    if (!token[30]) begin
      if (token[29:8] != '0) fail($sformatf("%s: literal %08h has match fields set", where_in_page(), token));
      if (decoded >= PAGE_BYTES) begin
        fail($sformatf("%s: literal past the page end", where_in_page()));
        return;
      end
      rebuild_check(decoded, token[7:0]);
      token_counts[token[7:0]]++;
      decoded++;
      return;
    end
    length = int'(token[7:0]) + 3;
    if (distance == 0 || distance > decoded)
      fail($sformatf("%s: match distance %0d at position %0d", where_in_page(), distance, decoded));
    if (length > MAX_MATCH) fail($sformatf("%s: match length %0d over MAX_MATCH", where_in_page(), length));
    if (decoded / SEGMENT != (decoded + length - 1) / SEGMENT || decoded + length > PAGE_BYTES)
      fail($sformatf("%s: match of %0d at %0d runs past its segment", where_in_page(), length, decoded));
    if (distance == 0 || length > MAX_MATCH || decoded + length > PAGE_BYTES) return;
    code = distance_code(distance);
    symbol = length_symbol(length);
    if (int'(token[29:25]) != code)
      fail($sformatf("%s: distance %0d with code %0d, not %0d", where_in_page(), distance, token[29:25], code));
    if (int'(token[24:20]) != symbol - 256)
      fail($sformatf("%s: length %0d with symbol %0d, not %0d", where_in_page(), length, 256 + token[24:20], symbol));
    for (int n = 0; n < length; n++)
      rebuild_check(decoded + n, distance <= decoded + n ? rebuilt[decoded + n - distance] : 8'h00);
    token_counts[symbol]++;
    token_counts[288 + code]++;
    decoded += length;
  endfunction

  function automatic void take_token();
    int total;
    if (engine != ENGINE_TOKENS) begin
      fail($sformatf("token %08h taken outside a page's token phase", tok_data));
      return;
    end
    total = held_case >= 0 ? case_tokens[held_case] : MAX_TOKENS;
    if (token_index >= total)
      fail($sformatf("%s: token %08h beyond the %0d expected", where_in_page(), tok_data, total));
    else if (held_case >= 0 && tok_data !== case_token[held_case][token_index])
      fail($sformatf("%s: tok_data %08h, expected %08h", where_in_page(), tok_data, case_token[held_case][token_index]));
    if (tok_data[31] !== (token_index == 0))
      fail($sformatf("%s: first-token flag is %b", where_in_page(), tok_data[31]));
    if (tok_last !== (token_index == total - 1))
      fail($sformatf("%s: tok_last is %b", where_in_page(), tok_last));
    decode_token(tok_data);
    token_index++;
    if (tok_last === 1'b1) begin
      if (decoded != PAGE_BYTES) fail($sformatf("%s: tokens rebuild %0d bytes", where_in_page(), decoded));
      engine = ENGINE_HISTOGRAM;
      hist_index = 0;
    end
  endfunction

  function automatic void take_hist();
    logic [63:0] counted;
    int cycles;
    if (engine != ENGINE_HISTOGRAM) begin
      fail($sformatf("histogram beat %016h taken outside a page's histogram phase", hist_data));
      return;
    end
    if (hist_index >= HIST_BEATS)
      fail($sformatf("%s: histogram beat beyond 79", where_in_page()));
    else begin
      for (int j = 0; j < 4; j++) begin
        int index;
        index = 4 * hist_index + j;
        counted[16 * j +: 16] = index == 256 ? 16'd1 : 16'(token_counts[index]);
      end
      if (held_case >= 0 && hist_data !== case_hist[held_case][hist_index])
        fail($sformatf("%s: hist_data %016h, expected %016h", where_in_page(), hist_data,
                       case_hist[held_case][hist_index]));
      if (hist_data !== counted)
        fail($sformatf("%s: hist_data %016h, counted from the tokens %016h", where_in_page(), hist_data, counted));
    end
    if (hist_last !== (hist_index == HIST_BEATS - 1))
      fail($sformatf("%s: hist_last is %b", where_in_page(), hist_last));
    hist_index++;
    if (hist_last === 1'b1) begin
      cycles = int'(clk_edge - page_start_edge) + 1;
      model_pages++;
      model_tokens = 16'(token_index);
      model_cycles = cycles > 16'hFFFF ? 16'hFFFF : 16'(cycles);
      if (cycles > max_page_cycles) max_page_cycles = cycles;
      last_hist_edge = clk_edge;
      engine = ENGINE_IDLE;
      pages_done++;
      note($sformatf("page %s complete: %0d tokens, %0d cycles", held_case >= 0 ? case_name[held_case] : "?",
                     token_index, cycles));
    end
  endfunction

  always @(posedge clk) begin : clk_monitor
    bit page_taken;
    bit token_taken;
    bit hist_taken;
    bit in_reset;

    clk_edge++;
    if (rst_n !== 1'b1) begin
      rst_low++;
      rst_high = 0;
      rst_clk_edges++;
    end else begin
      rst_high++;
      rst_low = 0;
    end
    if (ring_rst_n !== 1'b1) ring_rst_clk_edges++;
    if (rst_low == 3) begin
      clk_judged = 1'b1;
      engine_reset_taken();
    end
    in_reset = rst_low >= 3 || (rst_low == 0 && rst_high <= 3);

    if (clk_judged && !finished) begin
      if (in_reset) begin
        if (page_ready !== 1'b0 || tok_valid !== 1'b0 || hist_valid !== 1'b0)
          fail($sformatf("rst_n in effect (low edge %0d, release edge %0d): page_ready %b tok_valid %b hist_valid %b",
                         rst_low, rst_high, page_ready, tok_valid, hist_valid));
        token_offered = 1'b0;
        hist_offered = 1'b0;
        stall_cycles = 0;
      end else begin
        if ($isunknown({page_ready, tok_valid, hist_valid}))
          fail($sformatf("unknown handshake: page_ready %b tok_valid %b hist_valid %b", page_ready, tok_valid, hist_valid));
        page_taken = page_valid && page_ready === 1'b1;
        token_taken = tok_valid === 1'b1 && tok_ready;
        hist_taken = hist_valid === 1'b1 && hist_ready;

        if (token_offered && (tok_valid !== 1'b1 || tok_data !== token_seen || tok_last !== token_last_seen))
          fail($sformatf("token %08h (last %b) withdrawn or changed before its transfer: tok_valid %b tok_data %08h",
                         token_seen, token_last_seen, tok_valid, tok_data));
        if (hist_offered && (hist_valid !== 1'b1 || hist_data !== hist_seen || hist_last !== hist_last_seen))
          fail($sformatf("histogram beat %016h withdrawn or changed before its transfer: hist_valid %b hist_data %016h",
                         hist_seen, hist_valid, hist_data));

        case (engine)
          ENGINE_IDLE: begin
            // page_ready returns at the third edge after hist_last
            if (page_ready !== (last_hist_edge < 0 || clk_edge - last_hist_edge >= 3))
              fail(last_hist_edge >= 0 ?
                   $sformatf("page_ready %b at edge %0d after the hist_last transfer", page_ready, clk_edge - last_hist_edge) :
                   $sformatf("page_ready %b at release edge %0d with no page held", page_ready, rst_high));
            if (tok_valid !== 1'b0) fail("tok_valid high while no page is held");
            if (hist_valid !== 1'b0) fail("hist_valid high while no page is held");
          end
          ENGINE_TOKENS: begin
            if (page_ready !== 1'b0) fail($sformatf("page_ready high while %s is held", where_in_page()));
            if (hist_valid !== 1'b0) fail($sformatf("hist_valid high before tok_last, %s", where_in_page()));
          end
          default: begin
            if (page_ready !== 1'b0) fail($sformatf("page_ready high before hist_last, %s", where_in_page()));
            if (tok_valid !== 1'b0) fail($sformatf("tok_valid high before hist_last, %s", where_in_page()));
          end
        endcase

        if (page_taken && rst_high == 4) first_cycle_beats++;
        if (page_taken) take_beat();
        if (token_taken) take_token();
        if (hist_taken) take_hist();

        token_offered = tok_valid === 1'b1 && !token_taken;
        token_seen = tok_data;
        token_last_seen = tok_last;
        hist_offered = hist_valid === 1'b1 && !hist_taken;
        hist_seen = hist_data;
        hist_last_seen = hist_last;

        if (token_taken || hist_taken) stall_cycles = 0;
        else if ((engine == ENGINE_TOKENS && tok_ready) || (engine == ENGINE_HISTOGRAM && hist_ready)) stall_cycles++;
        if (stall_cycles > STALL_LIMIT) begin
          fail($sformatf("watchdog: no token or histogram beat for %0d ready cycles, %s", STALL_LIMIT, where_in_page()));
          end_run();
        end
      end
    end
  end

  // With tail_stalls set, the sinks stall for a while when two tokens or four histogram beats of a page are
  // left, so that the last one waits in the output buffers behind the ones before it.
  bit token_tail_done = 1'b0;
  bit hist_tail_done = 1'b0;

  always @(posedge clk) begin : tail_stall
    if (engine != ENGINE_TOKENS) token_tail_done = 1'b0;
    if (engine != ENGINE_HISTOGRAM) hist_tail_done = 1'b0;
    if (token_tail_hold > 0) token_tail_hold--;
    if (hist_tail_hold > 0) hist_tail_hold--;
    if (tail_stalls && engine == ENGINE_TOKENS && held_case >= 0 && !token_tail_done &&
        token_index == case_tokens[held_case] - 2) begin
      token_tail_done = 1'b1;
      token_tail_hold = 12;
    end
    if (tail_stalls && engine == ENGINE_HISTOGRAM && !hist_tail_done && hist_index == HIST_BEATS - 4) begin
      hist_tail_done = 1'b1;
      hist_tail_hold = 12;
    end
  end

  // Ports change only at their own clock's edges
  real clk_rise_time = -1.0;
  real ring_rise_time = -1.0;

  always @(posedge clk) clk_rise_time = $realtime;
  always @(posedge ring_clk) ring_rise_time = $realtime;

  always @(page_ready or tok_valid or tok_last or tok_data or hist_valid or hist_last or hist_data)
    if (clk_judged && $realtime != clk_rise_time)
      fail($sformatf("stream output changes between clk edges: page_ready %b tok_valid %b hist_valid %b", page_ready,
                     tok_valid, hist_valid));

  always @(ring_out_valid or ring_out_data)
    if (ring_judged && $realtime != ring_rise_time)
      fail($sformatf("ring output changes between ring_clk edges: %b %08h", ring_out_valid, ring_out_data));

  // Ring master side
  logic [15:0] expect_data = '0;
  logic [15:0] expect_mask = '1;
  logic [15:0] expect_other = '0;
  logic expect_error = 1'b0;

  function automatic logic [31:0] request(bit write, int hops, logic [7:0] address, logic [15:0] data);
    return {1'b1, write, 4'(hops), 2'b00, address, data};
  endfunction

  function automatic logic [31:0] error_response(logic [7:0] address);
    return {2'b01, 6'b0, address, 16'h0000};
  endfunction

  task automatic ring_drive(bit valid, logic [31:0] word, logic [15:0] data = '0, logic [15:0] mask = '1,
                            logic [15:0] other = '0, bit error = 1'b0);
    ring_in_valid = valid;
    ring_in_data = valid ? word : $urandom;
    expect_data = data;
    expect_mask = mask;
    expect_other = other;
    expect_error = error;
  endtask

  // Ring inputs change 1 ns after a ring_clk edge, clear of the edges where they are sampled.
  task automatic ring_step();
    @(posedge ring_clk);
    #(1.0);
  endtask

  task automatic ring_request(bit write, logic [7:0] address, logic [15:0] data, logic [15:0] expected);
    ring_drive(1'b1, request(write, 0, address, data), expected, '1, expected, 1'b0);
  endtask

  task automatic ring_idle(int slots);
    repeat (slots) begin
      ring_step();
      ring_drive(1'b0, '0);
    end
  endtask

  // Ring checks on ring_clk
  localparam int SLOT_NONE = 0;
  localparam int SLOT_FREE = 1;
  localparam int SLOT_FORWARD = 2;
  localparam int SLOT_MAYBE = 3;
  localparam int SLOT_DROP = 4;
  localparam int SLOT_ERROR_NOW = 5;
  localparam int SLOT_MAYBE_EMPTY = 6;

  longint ring_edge = 0;
  int ring_low = 0;
  int ring_high = 0;
  int engine_low = 0;
  int engine_high = 0;
  bit ring_judged = 1'b0;
  int slot_kind [2] = '{SLOT_NONE, SLOT_NONE};
  logic [31:0] slot_word [2] = '{32'h0, 32'h0};
  longint slot_edge [2] = '{0, 0};
  bit pending = 1'b0;
  longint pending_edge = 0;
  logic [7:0] pending_address = '0;
  logic [15:0] pending_data = '0;
  logic [15:0] pending_mask = '0;
  logic [15:0] pending_other = '0;
  bit pending_error = 1'b0;
  bit pending_in_reset = 1'b0;
  longint pending_error_from = 0;
  int responses = 0;
  logic [31:0] last_response = '0;
  int request_engine_edge = 0;
  int request_ring_edge = 0;

  function automatic void take_response(logic [31:0] word, longint sampled);
    bit error;
    logic [15:0] data;
    if (!pending || sampled < pending_edge) begin
      fail($sformatf("unexpected word %08h on ring_out in the slot of edge %0d", word, sampled));
      return;
    end
    error = pending_in_reset || ring_edge >= pending_error_from || pending_error;
    data = word[15:0];
    if (word[31] !== 1'b0 || word[29:24] !== 6'b0 || word[23:16] !== pending_address)
      fail($sformatf("response %08h to address %02h is malformed", word, pending_address));
    else if (error && (word[30] !== 1'b1 || data !== 16'h0000))
      fail($sformatf("response %08h to address %02h, expected an error", word, pending_address));
    else if (!error && word[30] !== 1'b0)
      fail($sformatf("error response %08h to address %02h, expected data %04h", word, pending_address, pending_data));
    else if (!error && (data & pending_mask) !== (pending_data & pending_mask) &&
             (data & pending_mask) !== (pending_other & pending_mask))
      fail($sformatf("response %08h to address %02h, expected data %04h (mask %04h)", word, pending_address,
                     pending_data, pending_mask));
    responses++;
    last_response = word;
    pending = 1'b0;
  endfunction

  function automatic void check_slot(int kind, logic [31:0] word, longint sampled);
    if (kind == SLOT_NONE) return;
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
      return;
    end
    case (kind)
      SLOT_DROP:
        if (ring_out_valid) fail($sformatf("word %08h on ring_out while ring_rst_n is in effect", ring_out_data));
      SLOT_FORWARD:
        if (!ring_out_valid || ring_out_data !== word)
          fail($sformatf("word %08h sampled at edge %0d: ring_out_valid %b ring_out_data %08h at edge %0d", word,
                         sampled, ring_out_valid, ring_out_data, ring_edge));
      SLOT_ERROR_NOW:
        if (!ring_out_valid || ring_out_data !== word)
          fail($sformatf("second request at edge %0d: ring_out_valid %b ring_out_data %08h, expected error %08h",
                         sampled, ring_out_valid, ring_out_data, word));
      SLOT_FREE: begin
        if (ring_out_valid) take_response(ring_out_data, sampled);
        else if (pending && sampled >= pending_edge + RESPONSE_READY)
          fail($sformatf("response to address %02h not in the idle slot of edge %0d", pending_address, sampled));
      end
      SLOT_MAYBE:
        if (ring_out_valid && ring_out_data !== word) take_response(ring_out_data, sampled);
      SLOT_MAYBE_EMPTY:
        if (ring_out_valid) take_response(ring_out_data, sampled);
      default: ;
    endcase
  endfunction

  function automatic int classify(output logic [31:0] word);
    logic [31:0] data;
    data = ring_in_data;
    word = '0;
    if (!ring_judged) return SLOT_NONE;
    if (ring_low == 1) begin
      // Either forwarded or dropped: the node's own reset takes effect one edge later.
      if (ring_in_valid && !data[31]) word = data;
      else if (ring_in_valid && data[29:26] != 4'd0) word = {data[31:30], data[29:26] - 4'd1, data[25:0]};
      else return SLOT_MAYBE_EMPTY;
      return SLOT_MAYBE;
    end
    if (ring_low >= 2 || ring_high <= 2) return SLOT_DROP;
    if (!ring_in_valid) return SLOT_FREE;
    if (!data[31]) begin
      word = data;
      return SLOT_FORWARD;
    end
    if (data[29:26] != 4'd0) begin
      word = {data[31:30], data[29:26] - 4'd1, data[25:0]};
      return SLOT_FORWARD;
    end
    if (pending) begin
      word = error_response(data[23:16]);
      return SLOT_ERROR_NOW;
    end
    pending = 1'b1;
    pending_edge = ring_edge;
    request_engine_edge = engine_high;
    request_ring_edge = ring_high;
    pending_address = data[23:16];
    pending_data = expect_data;
    pending_mask = expect_mask;
    pending_other = expect_other;
    pending_error = expect_error;
    pending_in_reset = rst_n !== 1'b1 || engine_high <= 2;
    pending_error_from = 64'h7FFF_FFFF_FFFF_FFFF;
    return SLOT_FREE;
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    int kind;
    logic [31:0] word;

    ring_edge++;
    if (ring_rst_n !== 1'b1) begin
      ring_low++;
      ring_high = 0;
      ring_rst_ring_edges++;
    end else begin
      ring_high++;
      ring_low = 0;
    end
    if (rst_n !== 1'b1) begin
      engine_low++;
      engine_high = 0;
      rst_ring_edges++;
    end else begin
      engine_high++;
      engine_low = 0;
    end

    if (!finished) begin
      if (ring_judged) check_slot(slot_kind[1], slot_word[1], slot_edge[1]);

      if (ring_low == 3 && pending) begin
        note($sformatf("ring_rst_n drops the request to address %02h", pending_address));
        pending = 1'b0;
      end
      if (engine_low == 2 && pending && !pending_in_reset) pending_error_from = ring_edge + 2;
      if (pending && ring_edge - pending_edge > RESPONSE_TIMEOUT) begin
        fail($sformatf("no response to the request for address %02h sampled at edge %0d", pending_address,
                       pending_edge));
        pending = 1'b0;
      end

      if (ring_low == 2) ring_judged = 1'b1;
      slot_kind[1] = slot_kind[0];
      slot_word[1] = slot_word[0];
      slot_edge[1] = slot_edge[0];
      kind = classify(word);
      slot_kind[0] = kind;
      slot_word[0] = word;
      slot_edge[0] = ring_edge;
    end
  end

  // Sequencing helpers
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic align_mid();
    @(posedge ring_clk);
    @(posedge clk);
    #(clk_period * 0.4);
  endtask

  task automatic wait_ring_free();
    ring_step();
    while (pending) ring_step();
  endtask

  // Drives a request so that it is sampled at ring edge `edge_number` after the release that has just
  // been made, then waits for its response.
  task automatic access_at(int edge_number, bit write, logic [7:0] address, logic [15:0] data,
                           logic [15:0] expected, bit error, logic [15:0] mask = '1);
    int earlier;
    earlier = responses;
    repeat (edge_number - 1) ring_step();
    ring_drive(1'b1, request(write, 0, address, data), expected, mask, expected, error);
    ring_idle(1);
    wait_ring_free();
    if (responses != earlier + 1)
      fail($sformatf("access to address %02h at release edge %0d got %0d responses", address, edge_number,
                     responses - earlier));
    else if (request_engine_edge != edge_number && request_ring_edge != edge_number)
      fail($sformatf("bench: access meant for release edge %0d was sampled at edges %0d and %0d", edge_number,
                     request_engine_edge, request_ring_edge));
  endtask

  task automatic access(bit write, logic [7:0] address, logic [15:0] data, logic [15:0] expected, bit error,
                        logic [15:0] mask = '1, logic [15:0] other = '0, bit has_other = 1'b0);
    int earlier;
    wait_ring_free();
    earlier = responses;
    ring_drive(1'b1, request(write, 0, address, data), expected, mask, has_other ? other : expected, error);
    ring_idle(1);
    wait_ring_free();
    if (responses != earlier + 1)
      fail($sformatf("access to address %02h got %0d responses", address, responses - earlier));
  endtask

  task automatic read(logic [7:0] address, logic [15:0] expected, logic [15:0] mask = '1);
    access(1'b0, address, 16'h0000, expected, 1'b0, mask);
  endtask

  task automatic write(logic [7:0] address, logic [15:0] data);
    access(1'b1, address, data, data, 1'b0);
    case (address)
      REG_PAGES: model_pages = data;
      REG_FRAME_ERRORS: model_frames = data;
      REG_SCRATCH: model_scratch = data;
      default: ;
    endcase
  endtask

  task automatic refused(bit write, logic [7:0] address, logic [15:0] data);
    access(write, address, data, 16'h0000, 1'b1);
  endtask

  task automatic read_page_registers();
    read(REG_FRAME_ERRORS, model_frames);
    read(REG_PAGES, model_pages);
    read(REG_PAGE_TOKENS, model_tokens);
    read(REG_PAGE_CYCLES, model_cycles);
  endtask

  real rst_driven_at = 0.0;
  real ring_rst_driven_at = 0.0;

  task automatic engine_reset_begin();
    align_mid();
    rst_n = 1'b0;
    rst_driven_at = $realtime;
  endtask

  task automatic engine_reset_end();
    if ($realtime - rst_driven_at < RESET_NS) #(RESET_NS - ($realtime - rst_driven_at));
    align_mid();
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_begin();
    align_mid();
    ring_rst_n = 1'b0;
    ring_rst_driven_at = $realtime;
  endtask

  task automatic ring_reset_end();
    if ($realtime - ring_rst_driven_at < RESET_NS) #(RESET_NS - ($realtime - ring_rst_driven_at));
    align_mid();
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_traffic(int count, int idle_percent);
    repeat (count) begin
      ring_step();
      if (below(100) < idle_percent) ring_drive(1'b0, '0);
      else if (below(2) == 0)
        ring_drive(1'b1, {1'b0, 1'(below(2)), 6'b0, 8'($urandom), 16'($urandom)});
      else ring_drive(1'b1, request(1'(below(2)), 1 + below(15), 8'($urandom), 16'($urandom)));
    end
    ring_idle(1);
  endtask

  task automatic start_clean();
    #(30.0);
    align_mid();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_pages(int count);
    wait (pages_done >= count);
  endtask

  task automatic wait_tokens_of(int index, int count);
    wait (engine == ENGINE_TOKENS && held_case == index && token_index >= count);
  endtask

  // Tests
  task automatic test_workload();
    int order [CASES] = '{TEXT, RUNS, RANDOM, ZEROS, SHORT, MIXED, CAND1, FAR, DUAL, DECOY};
    foreach (order[n]) add_job(order[n]);
    start_clean();
    access_at(3, 1'b0, REG_ID, 16'h0000, ID_VALUE, 1'b0);
    for (int n = 1; n <= CASES; n++) begin
      wait_pages(n);
      read_page_registers();
    end
    $display("FIGURE page_cycles %0d", max_page_cycles);
  endtask

  task automatic test_backpressure();
    int order [4];
    if (seed % 2) order = '{MIXED, ZEROS, SHORT, TEXT};
    else order = '{FAR, CAND1, SHORT, ZEROS};
    foreach (order[n]) add_job(order[n]);
    token_mode = 1;
    hist_mode = 1;
    tail_stalls = 1'b1;
    source_gap = 20;
    source_pause = 1'b1;
    start_clean();
    access_at(3, 1'b0, REG_STATUS, 16'h0000, 16'h0000, 1'b0, 16'h0001);

    // Loading, then segment 0 before the first token
    source_pause = 1'b0;
    wait (load_beat >= 100);
    source_pause = 1'b1;
    clk_cycles(20);
    read(REG_STATUS, 16'h0002, 16'h001E);
    source_pause = 1'b0;
    wait (engine == ENGINE_TOKENS);
    clk_cycles(100);
    read(REG_STATUS, 16'h0001, 16'h001F);

    // Trace B of the last segment, held by the token sink
    wait (engine == ENGINE_TOKENS && decoded >= 7 * SEGMENT + 64);
    token_hold = 1'b1;
    clk_cycles(40);
    read(REG_STATUS, 16'h001D, 16'h001F);
    token_hold = 1'b0;

    // Histogram read-out, held by its sink
    wait (engine == ENGINE_HISTOGRAM && hist_index >= 10);
    hist_hold = 1'b1;
    clk_cycles(40);
    read(REG_STATUS, 16'h0001, 16'h0003);
    hist_hold = 1'b0;

    // PAGE_CYCLES saturates on a page held past 65535 cycles
    if (seed % 2 == 0) begin
      wait_tokens_of(order[1], 200);
      token_hold = 1'b1;
      clk_cycles(66000);
      token_hold = 1'b0;
    end

    for (int n = 1; n <= 4; n++) begin
      wait_pages(n);
      read_page_registers();
    end
    if (seed % 2 == 0 && max_page_cycles <= 65535) fail("bench: no page held past 65535 cycles");
    clk_cycles(20);
    read(REG_STATUS, 16'h0000, 16'h0001);
  endtask

  task automatic test_resets();
    add_job(TEXT);
    add_job(RUNS);
    add_job(RANDOM);
    add_job(ZEROS);
    add_job(MIXED);
    add_job(SHORT);
    add_job(TEXT);
    add_job(RUNS);
    add_job(RANDOM);
    add_job(FAR);
    add_job(MIXED);
    start_clean();
    access_at(3, 1'b0, REG_ID, 16'h0000, ID_VALUE, 1'b0);

    // rst_n while the page loads, and the rest of that page dropped
    wait (load_beat >= 100);
    write(REG_SCRATCH, 16'hBEEF);
    wait (load_beat >= 100);
    engine_reset_begin();
    ring_traffic(3, 0);
    refused(1'b0, REG_ID, 16'h0000);
    engine_reset_end();
    access_at(3, 1'b0, REG_SCRATCH, 16'h0000, 16'h0000, 1'b0);
    wait_pages(1);
    if (frames_dropped != 1) fail($sformatf("bench: %0d dropped pages after the cut load, expected 1", frames_dropped));
    read_page_registers();

    // rst_n in the parse of segment 0
    wait (engine == ENGINE_TOKENS && held_case == RANDOM);
    clk_cycles(1500);
    if (token_index != 0) note("rst_n comes after the first token of random");
    engine_reset_begin();
    engine_reset_end();
    access_at(3, 1'b0, REG_PAGES, 16'h0000, 16'h0000, 1'b0);
    wait_pages(2);
    read_page_registers();

    // rst_n in trace B
    wait_tokens_of(MIXED, 500);
    engine_reset_begin();
    engine_reset_end();
    access_at(3, 1'b0, REG_PAGE_TOKENS, 16'h0000, 16'h0000, 1'b0);
    wait_pages(3);
    read_page_registers();

    // rst_n in the histogram read-out
    wait (engine == ENGINE_HISTOGRAM && held_case == TEXT && hist_index >= 40);
    engine_reset_begin();
    engine_reset_end();
    access_at(3, 1'b0, REG_PAGE_CYCLES, 16'h0000, 16'h0000, 1'b0);
    wait_pages(4);
    read_page_registers();

    // rst_n in trace A of segment 1, while the segment histogram holds counts
    wait (engine == ENGINE_TOKENS && held_case == RANDOM && decoded >= SEGMENT);
    clk_cycles(250);
    if (decoded != SEGMENT) note("rst_n comes after the first token of segment 1");
    engine_reset_begin();
    engine_reset_end();
    access_at(3, 1'b0, REG_FRAME_ERRORS, 16'h0000, 16'h0000, 1'b0);
    wait_pages(5);
    read_page_registers();

    // ring_rst_n in ring traffic while a page is parsed
    write(REG_SCRATCH, 16'h7E57);
    wait_tokens_of(MIXED, 100);
    fork
      ring_traffic(40, 20);
      begin
        clk_cycles(40);
        ring_reset_begin();
        ring_reset_end();
      end
    join
    wait_ring_free();
    ring_reset_begin();
    ring_reset_end();
    access_at(3, 1'b0, REG_SCRATCH, 16'h0000, 16'h7E57, 1'b0);
    wait_pages(6);
    read_page_registers();
    read(REG_SCRATCH, model_scratch);
    if (pages_cut != 4) fail($sformatf("bench: %0d pages cut by rst_n, expected 4", pages_cut));
    if (first_cycle_beats != 6)
      fail($sformatf("%0d of 6 releases of rst_n saw a beat taken at release edge 4", first_cycle_beats));
  endtask

  task automatic test_framing();
    source_gap = 10;
    tail_stalls = 1'b1;
    add_job(TEXT, JOB_EARLY, 0);
    add_job(TEXT, JOB_EARLY, 100);
    add_job(TEXT);
    add_job(RUNS, JOB_LATE, 20);
    add_job(RUNS);
    add_job(SHORT, JOB_LATE, 1);
    add_job(ZEROS, JOB_EARLY, 254);
    add_job(ZEROS);
    start_clean();
    access_at(3, 1'b0, REG_ID, 16'h0000, ID_VALUE, 1'b0);
    for (int n = 1; n <= 3; n++) begin
      wait_pages(n);
      read_page_registers();
    end
    if (frames_dropped != 5) fail($sformatf("bench: %0d dropped pages, expected 5", frames_dropped));
    clk_cycles(20);
    read(REG_STATUS, 16'h0000, 16'h0001);
  endtask

  task automatic test_ring();
    start_clean();

    // First access and the register map
    access_at(3, 1'b0, REG_ID, 16'h0000, ID_VALUE, 1'b0);
    read(REG_STATUS, 16'h0000, 16'h0001);
    read_page_registers();
    read(REG_SCRATCH, 16'h0000);
    write(REG_SCRATCH, 16'hA5C3);
    read(REG_SCRATCH, model_scratch);
    write(REG_SCRATCH, 16'hFFFF);
    read(REG_SCRATCH, model_scratch);
    write(REG_SCRATCH, 16'h0000);
    read(REG_SCRATCH, model_scratch);
    write(REG_SCRATCH, 16'h5A3C);
    refused(1'b1, REG_ID, 16'h1234);
    refused(1'b1, REG_STATUS, 16'hFFFF);
    refused(1'b1, REG_PAGE_CYCLES, 16'h0101);
    refused(1'b1, REG_PAGE_TOKENS, 16'h0202);
    refused(1'b0, 8'h07, 16'h0000);
    refused(1'b1, 8'h07, 16'h1111);
    refused(1'b0, 8'h08, 16'h0000);
    refused(1'b1, 8'h10, 16'h2222);
    refused(1'b0, 8'h46, 16'h0000);
    refused(1'b1, 8'h86, 16'h3333);
    refused(1'b0, 8'hFF, 16'h0000);
    refused(1'b1, 8'hFF, 16'h4444);
    read(REG_ID, ID_VALUE);
    read_page_registers();
    read(REG_SCRATCH, model_scratch);
    write(REG_PAGES, 16'h1234);
    read(REG_PAGES, model_pages);
    write(REG_FRAME_ERRORS, 16'h00FF);
    read(REG_FRAME_ERRORS, model_frames);

    // Counters wrap
    write(REG_PAGES, 16'hFFFF);
    write(REG_FRAME_ERRORS, 16'hFFFF);
    add_job(ZEROS, JOB_EARLY, 0);
    wait (frames_dropped == 1);
    clk_cycles(20);
    read(REG_FRAME_ERRORS, 16'h0000);
    add_job(SHORT);
    wait (engine == ENGINE_TOKENS);

    // Forwarding, with requests for this engine in between, while the page is parsed
    for (int hops = 1; hops < 16; hops++) begin
      ring_step();
      ring_drive(1'b1, request(hops % 2, hops, 8'(hops * 17), 16'(hops * 4097)));
    end
    ring_traffic(200, 0);
    ring_traffic(200, 30);
    for (int n = 0; n < 8; n++) begin
      wait_ring_free();
      ring_request(1'b0, REG_SCRATCH, 16'hFFFF, model_scratch);
      ring_traffic(6 + n, 50);
    end
    wait_ring_free();

    // A second request while one is pending is refused in its own slot
    ring_request(1'b0, REG_SCRATCH, 16'h0000, model_scratch);
    ring_step();
    ring_drive(1'b1, request(1'b1, 0, REG_SCRATCH, 16'h1111));
    ring_step();
    ring_drive(1'b1, request(1'b0, 0, REG_ID, 16'h0000));
    ring_idle(1);
    wait_ring_free();
    read(REG_SCRATCH, model_scratch);

    // The response waits for the first idle slot
    wait_ring_free();
    ring_request(1'b0, REG_ID, 16'h0000, ID_VALUE);
    repeat (RESPONSE_READY + 8) begin
      ring_step();
      ring_drive(1'b1, request(1'b1, 1 + below(15), 8'h06, 16'($urandom)));
    end
    ring_idle(2);
    wait_ring_free();

    wait_pages(1);
    read_page_registers();

    // rst_n after an odd number of accesses
    engine_reset_begin();
    engine_reset_end();
    access_at(3, 1'b0, REG_SCRATCH, 16'h0000, 16'h0000, 1'b0);
    write(REG_SCRATCH, 16'h0001);
    write(REG_SCRATCH, 16'h00A5);
    engine_reset_begin();
    engine_reset_end();
    access_at(3, 1'b0, REG_SCRATCH, 16'h0000, 16'h0000, 1'b0);
    read_page_registers();

    // rst_n after an even number of accesses
    engine_reset_begin();
    engine_reset_end();
    access_at(3, 1'b0, REG_SCRATCH, 16'h0000, 16'h0000, 1'b0);
    write(REG_SCRATCH, 16'h0F0F);
    engine_reset_begin();
    engine_reset_end();
    access_at(3, 1'b0, REG_SCRATCH, 16'h0000, 16'h0000, 1'b0);

    // ring_rst_n after an odd number of accesses, with a counter moved since the last write
    write(REG_SCRATCH, 16'h3C3C);
    write(REG_FRAME_ERRORS, 16'h0010);
    add_job(TEXT, JOB_EARLY, 5);
    wait (frames_dropped == 2);
    clk_cycles(20);
    ring_reset_begin();
    ring_reset_end();
    access_at(3, 1'b0, REG_FRAME_ERRORS, 16'h0000, 16'h0011, 1'b0);
    read(REG_SCRATCH, 16'h3C3C);

    // ring_rst_n after an even number of accesses
    write(REG_SCRATCH, 16'hC3C3);
    write(REG_FRAME_ERRORS, 16'h0020);
    add_job(TEXT, JOB_EARLY, 5);
    wait (frames_dropped == 3);
    clk_cycles(20);
    ring_reset_begin();
    ring_reset_end();
    access_at(3, 1'b0, REG_FRAME_ERRORS, 16'h0000, 16'h0021, 1'b0);
    read(REG_SCRATCH, 16'hC3C3);
    model_frames = 16'h0021;
    model_scratch = 16'hC3C3;

    // rst_n with a request pending, then a request at release edge 1
    wait_ring_free();
    ring_request(1'b1, REG_SCRATCH, 16'h9999, 16'h9999);
    ring_step();
    ring_drive(1'b0, '0);
    #(1.5);
    rst_n = 1'b0;
    rst_driven_at = $realtime;
    wait_ring_free();
    engine_reset_end();
    access_at(1, 1'b0, REG_ID, 16'h0000, 16'h0000, 1'b1);
    if (last_response !== error_response(REG_ID))
      fail($sformatf("request at rst_n release edge 1 answered with %08h", last_response));
    read_page_registers();
    read(REG_SCRATCH, 16'h0000);

    // Requests during rst_n, then one at release edge 2
    engine_reset_begin();
    clk_cycles(2);
    refused(1'b0, REG_ID, 16'h0000);
    refused(1'b1, REG_SCRATCH, 16'h7777);
    engine_reset_end();
    access_at(2, 1'b0, REG_ID, 16'h0000, 16'h0000, 1'b1);
    if (last_response !== error_response(REG_ID))
      fail($sformatf("request at rst_n release edge 2 answered with %08h", last_response));
    read(REG_SCRATCH, 16'h0000);

    // ring_rst_n with a request pending, words during the reset and at release edges 1 and 2
    write(REG_SCRATCH, 16'h1234);
    wait_ring_free();
    ring_request(1'b1, REG_SCRATCH, 16'h4444, 16'h4444);
    ring_step();
    ring_drive(1'b0, '0);
    #(1.5);
    ring_rst_n = 1'b0;
    ring_rst_driven_at = $realtime;
    ring_traffic(4, 0);
    ring_step();
    ring_drive(1'b1, request(1'b0, 0, REG_ID, 16'h0000), ID_VALUE);
    ring_idle(1);
    ring_reset_end();
    ring_drive(1'b1, request(1'b0, 3, REG_ID, 16'h0000));
    ring_step();
    ring_drive(1'b1, {2'b00, 6'b0, 8'h06, 16'hCAFE});
    ring_step();
    ring_drive(1'b1, {2'b01, 6'b0, 8'h17, 16'h0000});
    ring_step();
    ring_drive(1'b1, request(1'b0, 0, REG_SCRATCH, 16'h0000), 16'h1234, 16'hFFFF, 16'h4444);
    ring_idle(1);
    wait_ring_free();
    if (responses == 0) fail("bench: no responses seen");

    // ring_rst_n release with a request at edge 3
    ring_reset_begin();
    ring_reset_end();
    access_at(3, 1'b0, REG_ID, 16'h0000, ID_VALUE, 1'b0);
    read(REG_ID, ID_VALUE);
  endtask

  initial begin : watchdog
    #1;
    #(time_limit_us * 1000.0 - 1.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us, %s", test_name, time_limit_us, where_in_page()));
    end_run();
  end

  // Run
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("psel_tb: test %s, seed %0d", test_name, seed);
    for (int n = 0; n < CASES; n++) load_case(n);

    case (test_name)
      "workload": time_limit_us = 400.0;
      "backpressure": time_limit_us = 600.0;
      "resets": time_limit_us = 500.0;
      "framing": time_limit_us = 300.0;
      "ring": time_limit_us = 200.0;
      default: begin
        fail({"unknown test ", test_name});
        end_run();
      end
    endcase

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "framing": test_framing();
      "ring": test_ring();
      default: ;
    endcase
    clk_cycles(50);
    if (engine != ENGINE_IDLE) fail($sformatf("run ends with %s still held", where_in_page()));
    if (pending) fail("run ends with a ring request unanswered");
    if (job_case.size() != 0 || source_busy) fail("run ends with pages not sent");
    end_run();
  end

endmodule
