The CONTROL register of release 1.4: the reference model, the cases generator, the testbench runs and design.json bench list that test it, applied by make to a copy (doc/eco.rst)

diff -u a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -63,7 +63,9 @@
    "+test=backpressure +seed=2",
    "+test=resets",
    "+test=framing",
-   "+test=ring"
+   "+test=ring",
+   "+test=control",
+   "+test=control_resets"
   ]
  },
  "spec": "doc/plan.rst",
diff -u a/model/psel_model.py b/model/psel_model.py
--- a/model/psel_model.py
+++ b/model/psel_model.py
@@ -410,9 +410,10 @@
 
 
 class PageResult:
-    def __init__(self, page, max_match):
+    def __init__(self, page, max_match, fixed_a=frozenset()):
         self.page = page
         self.max_match = max_match
+        self.fixed_a = fixed_a
         self.segments = []
         self.tokens = []
         self.histogram = [0] * HIST_SIZE
@@ -431,11 +432,14 @@
         return sum(segment.cost_b[0] for segment in self.segments)
 
 
-def run_page(page, max_match=MAX_MATCH):
+def run_page(page, max_match=MAX_MATCH, fixed_a=()):
+    """fixed_a holds the segments (1 to 7) whose pass A prices with the fixed code (CONTROL.FIXED_PASS_A)."""
     check(len(page) == PAGE_BYTES, f"page of {len(page)} bytes")
     check(16 <= max_match <= 32, f"MAX_MATCH {max_match} outside 16 to 32")
+    fixed_a = frozenset(fixed_a)
+    check(fixed_a <= set(range(1, SEGMENT_COUNT)), f"fixed pass A segments {sorted(fixed_a)} outside 1 to 7")
     page = bytes(page)
-    result = PageResult(page, max_match)
+    result = PageResult(page, max_match, fixed_a)
     head = new_head_table()
     ll_len, d_len = fixed_lengths()
     for s in range(SEGMENT_COUNT):
@@ -444,6 +448,8 @@
         segment.records = records
 
         # pass A
+        if s in fixed_a:
+            ll_len, d_len = fixed_lengths()
         segment.lengths_a = (ll_len, d_len)
         segment.choices_a, segment.cost_a = cost_pass(records, ll_len, d_len)
         _, histogram_a, tokens_a, matches_a, _ = trace(records, segment.choices_a)
@@ -557,6 +563,8 @@
         lines.append(
             f"segment {segment.index}: T {segment.tokens_a} D {segment.matches_a}, "
             f"pass B tokens {len(segment.tokens)} bits {segment.cost_b[0]}")
+    if result.fixed_a:
+        lines.append("pass A with the fixed code in segments " + ", ".join(str(s) for s in sorted(result.fixed_a)))
     return lines
 
 
@@ -594,6 +602,21 @@
 and page.hex, tok.hex and hist.hex for the whole page."""
 
 
+def segment_list(text):
+    segments = set()
+    try:
+        for part in text.split(","):
+            if not part:
+                continue
+            low, _, high = part.partition("-")
+            segments.update(range(int(low), int(high or low) + 1))
+    except ValueError:
+        raise argparse.ArgumentTypeError(f"bad segment list {text!r}")
+    if not segments <= set(range(1, SEGMENT_COUNT)):
+        raise argparse.ArgumentTypeError(f"segments {sorted(segments)} outside 1 to {SEGMENT_COUNT - 1}")
+    return frozenset(segments)
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(
         description="Reference model of psel: tokens and histogram of one page.",
@@ -601,13 +624,16 @@
         formatter_class=argparse.RawDescriptionHelpFormatter)
     parser.add_argument("page", help="page file, 256 lines of 32 hex digits")
     parser.add_argument("--max-match", type=int, default=MAX_MATCH)
+    parser.add_argument("--fixed-a", metavar="SEGMENTS", type=segment_list, default=frozenset(),
+                        help="segments whose pass A prices with the fixed code, as CONTROL.FIXED_PASS_A "
+                             "set for them (for example 1-7 or 3,5)")
     parser.add_argument("--dump", metavar="DIR", help="write per-segment intermediate files into DIR")
     parser.add_argument("--quiet", action="store_true", help="print the summary only")
     args = parser.parse_args(argv)
 
     try:
         page = read_page_hex(args.page)
-        result = run_page(page, args.max_match)
+        result = run_page(page, args.max_match, args.fixed_a)
     except (ModelError, OSError, ValueError) as error:
         print(f"error: {error}", file=sys.stderr)
         return 1
diff -u a/tb/psel_tb.sv b/tb/psel_tb.sv
--- a/tb/psel_tb.sv
+++ b/tb/psel_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [7:0] REG_PAGE_CYCLES = 8'h04;
   localparam logic [7:0] REG_PAGE_TOKENS = 8'h05;
   localparam logic [7:0] REG_SCRATCH = 8'h06;
+  localparam logic [7:0] REG_CONTROL = 8'h07;
   localparam logic [15:0] ID_VALUE = 16'h5E15;
 
   // Bench limits. The interface gives no response latency, so a response may take 64 ring_clk cycles, and
@@ -31,8 +32,8 @@
   localparam int RESPONSE_READY = 24;
   localparam int STALL_LIMIT = 20000;
 
-  // Pages
-  localparam int CASES = 10;
+  // Pages, then the same pages with CONTROL.FIXED_PASS_A from a segment on (NAME_fixedS)
+  localparam int CASES = 15;
   localparam int TEXT = 0;
   localparam int RUNS = 1;
   localparam int RANDOM = 2;
@@ -43,7 +44,15 @@
   localparam int FAR = 7;
   localparam int DUAL = 8;
   localparam int DECOY = 9;
-  string case_name [CASES] = '{"text", "runs", "random", "zeros", "short", "mixed", "cand1", "far", "dual", "decoy"};
+  localparam int TEXT_FIXED1 = 10;
+  localparam int TEXT_FIXED3 = 11;
+  localparam int TEXT_FIXED4 = 12;
+  localparam int RANDOM_FIXED1 = 13;
+  localparam int SHORT_FIXED1 = 14;
+  string case_name [CASES] = '{"text", "runs", "random", "zeros", "short", "mixed", "cand1", "far", "dual", "decoy",
+                               "text_fixed1", "text_fixed3", "text_fixed4", "random_fixed1", "short_fixed1"};
+  string case_page [CASES] = '{"text", "runs", "random", "zeros", "short", "mixed", "cand1", "far", "dual", "decoy",
+                               "text", "text", "text", "random", "short"};
 
   logic [127:0] case_beat [CASES][PAGE_BEATS];
   logic [31:0] case_token [CASES][MAX_TOKENS];
@@ -187,12 +196,14 @@
     logic [63:0] hist;
     logic [31:0] word;
     string base;
+    string page_file;
 
     base = {"tests/cases/", case_name[index]};
+    page_file = {"tests/cases/", case_page[index], ".page.hex"};
 
-    fd = $fopen({base, ".page.hex"}, "r");
+    fd = $fopen(page_file, "r");
     if (fd == 0) begin
-      fail({"cannot open ", base, ".page.hex"});
+      fail({"cannot open ", page_file});
       return;
     end
     count = 0;
@@ -201,7 +212,7 @@
       count++;
     end
     $fclose(fd);
-    if (count != PAGE_BEATS) fail($sformatf("%s.page.hex has %0d beats, not %0d", base, count, PAGE_BEATS));
+    if (count != PAGE_BEATS) fail($sformatf("%s has %0d beats, not %0d", page_file, count, PAGE_BEATS));
 
     fd = $fopen({base, ".tok.hex"}, "r");
     if (fd == 0) begin
@@ -414,6 +425,7 @@
   int frames_dropped = 0;
   int pages_cut = 0;
   int max_page_cycles = 0;
+  int last_page_cycles = 0;
   int first_cycle_beats = 0;
   bit rebuild_failed = 1'b0;
 
@@ -423,6 +435,7 @@
   logic [15:0] model_cycles = '0;
   logic [15:0] model_tokens = '0;
   logic [15:0] model_scratch = '0;
+  logic [15:0] model_control = '0;
 
   function automatic string where_in_page();
     return $sformatf("page %s, token %0d, histogram beat %0d", held_case >= 0 ? case_name[held_case] : "?",
@@ -444,6 +457,7 @@
     model_cycles = '0;
     model_tokens = '0;
     model_scratch = '0;
+    model_control = '0;
   endfunction
 
   function automatic void start_page();
@@ -590,6 +604,7 @@
       model_tokens = 16'(token_index);
       model_cycles = cycles > 16'hFFFF ? 16'hFFFF : 16'(cycles);
       if (cycles > max_page_cycles) max_page_cycles = cycles;
+      last_page_cycles = cycles;
       last_hist_edge = clk_edge;
       engine = ENGINE_IDLE;
       pages_done++;
@@ -991,6 +1006,7 @@
       REG_PAGES: model_pages = data;
       REG_FRAME_ERRORS: model_frames = data;
       REG_SCRATCH: model_scratch = data;
+      REG_CONTROL: model_control = {15'd0, data[0]};
       default: ;
     endcase
   endtask
@@ -1061,11 +1077,11 @@
 
   // Tests
   task automatic test_workload();
-    int order [CASES] = '{TEXT, RUNS, RANDOM, ZEROS, SHORT, MIXED, CAND1, FAR, DUAL, DECOY};
+    int order [10] = '{TEXT, RUNS, RANDOM, ZEROS, SHORT, MIXED, CAND1, FAR, DUAL, DECOY};
     foreach (order[n]) add_job(order[n]);
     start_clean();
     access_at(3, 1'b0, REG_ID, 16'h0000, ID_VALUE, 1'b0);
-    for (int n = 1; n <= CASES; n++) begin
+    for (int n = 1; n <= $size(order); n++) begin
       wait_pages(n);
       read_page_registers();
     end
@@ -1255,8 +1271,8 @@
     refused(1'b1, REG_STATUS, 16'hFFFF);
     refused(1'b1, REG_PAGE_CYCLES, 16'h0101);
     refused(1'b1, REG_PAGE_TOKENS, 16'h0202);
-    refused(1'b0, 8'h07, 16'h0000);
-    refused(1'b1, 8'h07, 16'h1111);
+    refused(1'b0, 8'h0F, 16'h0000);
+    refused(1'b1, 8'h0F, 16'h1111);
     refused(1'b0, 8'h08, 16'h0000);
     refused(1'b1, 8'h10, 16'h2222);
     refused(1'b0, 8'h46, 16'h0000);
@@ -1421,6 +1437,110 @@
     read(REG_ID, ID_VALUE);
   endtask
 
+  // CONTROL.FIXED_PASS_A: the register, whole pages with the bit, and a write in mid-page
+  localparam int FIXED_CYCLES_LIMIT = 17500;
+
+  task automatic test_control();
+    start_clean();
+    access_at(3, 1'b0, REG_CONTROL, 16'h0000, 16'h0000, 1'b0);
+
+    // Register, bits 15:1 ignored without an error
+    write(REG_CONTROL, 16'h0001);
+    read(REG_CONTROL, 16'h0001);
+    write(REG_CONTROL, 16'h0000);
+    read(REG_CONTROL, 16'h0000);
+    write(REG_CONTROL, 16'hFFFF);
+    read(REG_CONTROL, 16'h0001);
+    write(REG_CONTROL, 16'hFFFE);
+    read(REG_CONTROL, 16'h0000);
+    write(REG_CONTROL, 16'h8001);
+    read(REG_CONTROL, model_control);
+    read(REG_SCRATCH, 16'h0000);
+
+    // Whole pages with the bit set before they load
+    add_job(RANDOM_FIXED1);
+    wait_pages(1);
+    read_page_registers();
+    $display("FIGURE page_cycles_fixed %0d", last_page_cycles);
+    if (last_page_cycles > FIXED_CYCLES_LIMIT)
+      fail($sformatf("page random with FIXED_PASS_A took %0d cycles, over %0d", last_page_cycles,
+                     FIXED_CYCLES_LIMIT));
+    add_job(TEXT_FIXED1);
+    add_job(SHORT_FIXED1);
+    wait_pages(3);
+    read_page_registers();
+    read(REG_CONTROL, 16'h0001);
+    write(REG_CONTROL, 16'h0000);
+
+    // Trace B of segment 2 held: segment 3 has sampled the bit and segment 4 has not
+    add_job(TEXT_FIXED4);
+    wait (engine == ENGINE_TOKENS && held_case == TEXT_FIXED4 && decoded >= 2 * SEGMENT + 64);
+    token_hold = 1'b1;
+    clk_cycles(40);
+    read(REG_STATUS, 16'h0009, 16'h001F);
+    write(REG_CONTROL, 16'h0001);
+    read(REG_STATUS, 16'h0009, 16'h001F);
+    token_hold = 1'b0;
+    wait_pages(4);
+    read_page_registers();
+    write(REG_CONTROL, 16'h0000);
+
+    // The bit cleared between pages
+    add_job(TEXT);
+    wait_pages(5);
+    read_page_registers();
+    read(REG_CONTROL, 16'h0000);
+  endtask
+
+  // CONTROL across each reset alone, and accesses to it at the first ring edge after each release
+  task automatic test_control_resets();
+    add_job(TEXT_FIXED1);
+    source_pause = 1'b1;
+    start_clean();
+    access_at(3, 1'b0, REG_CONTROL, 16'h0000, 16'h0000, 1'b0);
+    write(REG_CONTROL, 16'h0001);
+
+    // rst_n in trace B of segment 1 clears the bit, and the next page runs without it
+    source_pause = 1'b0;
+    wait (engine == ENGINE_TOKENS && held_case == TEXT_FIXED1 && decoded >= SEGMENT + 64);
+    engine_reset_begin();
+    engine_reset_end();
+    access_at(3, 1'b0, REG_CONTROL, 16'h0000, 16'h0000, 1'b0);
+    add_job(TEXT);
+    wait_pages(1);
+    read_page_registers();
+    read(REG_CONTROL, 16'h0000);
+    if (pages_cut != 1) fail($sformatf("bench: %0d pages cut by rst_n, expected 1", pages_cut));
+
+    // A write at release edge 3 of rst_n
+    engine_reset_begin();
+    engine_reset_end();
+    access_at(3, 1'b1, REG_CONTROL, 16'hFFFF, 16'hFFFF, 1'b0);
+    model_control = 16'h0001;
+    read(REG_CONTROL, 16'h0001);
+
+    // ring_rst_n held across the samples of segments 3 and 4 of a page with the bit set
+    add_job(TEXT_FIXED1);
+    wait (engine == ENGINE_TOKENS && held_case == TEXT_FIXED1 && decoded >= SEGMENT + 64);
+    ring_reset_begin();
+    clk_cycles(4000);
+    ring_reset_end();
+    note($sformatf("ring_rst_n released at byte %0d of text_fixed1", decoded));
+    access_at(3, 1'b0, REG_CONTROL, 16'h0000, 16'h0001, 1'b0);
+    wait_pages(2);
+    read_page_registers();
+
+    // A write at release edge 3 of ring_rst_n, and the next page without the bit
+    ring_reset_begin();
+    ring_reset_end();
+    access_at(3, 1'b1, REG_CONTROL, 16'h0000, 16'h0000, 1'b0);
+    model_control = 16'h0000;
+    read(REG_CONTROL, 16'h0000);
+    add_job(TEXT);
+    wait_pages(3);
+    read_page_registers();
+  endtask
+
   initial begin : watchdog
     #1;
     #(time_limit_us * 1000.0 - 1.0);
@@ -1442,6 +1562,8 @@
       "resets": time_limit_us = 500.0;
       "framing": time_limit_us = 300.0;
       "ring": time_limit_us = 200.0;
+      "control": time_limit_us = 300.0;
+      "control_resets": time_limit_us = 300.0;
       default: begin
         fail({"unknown test ", test_name});
         end_run();
@@ -1454,6 +1576,8 @@
       "resets": test_resets();
       "framing": test_framing();
       "ring": test_ring();
+      "control": test_control();
+      "control_resets": test_control_resets();
       default: ;
     endcase
     clk_cycles(50);
diff -u a/tb/psel_xcheck_netlist_tb.sv b/tb/psel_xcheck_netlist_tb.sv
--- a/tb/psel_xcheck_netlist_tb.sv
+++ b/tb/psel_xcheck_netlist_tb.sv
@@ -1,4 +1,5 @@
-// Four-state reset check of the placed or routed netlist, from power-up and after rst_n in mid-page
+// Four-state reset check of the placed or routed netlist, from power-up, after rst_n in mid-page and
+// after a scan shift with both resets
 `timescale 1ns/1ps
 
 module psel_xcheck_netlist_tb;
@@ -20,8 +21,16 @@
   localparam logic [31:0] ID_READ = 32'h8000_0000;
   localparam logic [31:0] ID_ANSWER = 32'h0000_5E15;
   localparam logic [31:0] ID_REFUSED = 32'h4000_0000;
+  localparam logic [31:0] CONTROL_READ = 32'h8007_0000;
+  localparam logic [31:0] CONTROL_RESET_ANSWER = 32'h0007_0000;
+  // Shift cycles of clk: more than the longest chain on clk, and on ring_clk, at a quarter of the
+  // rate, more than the chain on ring_clk
+  localparam int SCAN_SHIFT_CYCLES = 1200;
+  localparam int SCAN_TRIES = 64;
 
   string case_name = "mixed";
+  // The bad input of the check after scan: +scan_reset=ring applies ring_rst_n alone after the shift
+  string scan_reset = "both";
 
   // Clocks
   logic clk = 1'b0;
@@ -89,7 +98,10 @@
     .scan_out(scan_out)
   );
 
-  // Unknown values, judged between the edges of their own clock
+  // Unknown values, judged between the edges of their own clock. Scan shift is not judged: the
+  // memories are outside the chains, and a read of a word never written gives unknown data, which
+  // reaches other memories' pins while the chains hold shifted data.
+  bit shifting = 1'b0;
   int unknowns = 0;
   int clk_edges = 0;
   int ring_edges = 0;
@@ -105,7 +117,7 @@
   always @(posedge ring_clk) ring_edges++;
 
   always @(negedge clk) begin
-    if (clk_edges >= FIRST_JUDGED_EDGE) begin
+    if (clk_edges >= FIRST_JUDGED_EDGE && !shifting) begin
       judged++;
       if ($isunknown(page_ready)) unknown("page_ready");
       if ($isunknown(tok_valid)) unknown("tok_valid");
@@ -118,7 +130,7 @@
   end
 
   always @(negedge ring_clk) begin
-    if (ring_edges >= FIRST_JUDGED_EDGE) begin
+    if (ring_edges >= FIRST_JUDGED_EDGE && !shifting) begin
       judged++;
       if ($isunknown(ring_out_valid)) unknown("ring_out_valid");
       if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data with ring_out_valid");
@@ -143,7 +155,7 @@
   endtask
 
   always @(negedge clk) begin
-    if (clk_edges >= FIRST_JUDGED_EDGE) begin
+    if (clk_edges >= FIRST_JUDGED_EDGE && !shifting) begin
       ram_pins("u_win0_even", dut.\u_win0_even/u_macro .ce_in, dut.\u_win0_even/u_macro .we_in,
                dut.\u_win0_even/u_macro .addr_in);
       ram_pins("u_win0_odd", dut.\u_win0_odd/u_macro .ce_in, dut.\u_win0_odd/u_macro .we_in,
@@ -177,6 +189,7 @@
   int ring_answers = 0;
   logic [31:0] ring_answer;
   int failures = 0;
+  int scan_tries = 0;
 
   always @(posedge clk) begin
     if (tok_valid === 1'b1 && tok_ready) begin
@@ -237,13 +250,13 @@
     page_last = 1'b0;
   endtask
 
-  // A read of ID sent with hop count 0 in one slot; returns the answer
-  task automatic ring_read_id(output logic [31:0] answer);
+  // A read sent with hop count 0 in one slot; returns the answer
+  task automatic ring_read(input logic [31:0] request, output logic [31:0] answer);
     int answered = ring_answers;
     @(posedge ring_clk);
     #1;
     ring_in_valid = 1'b1;
-    ring_in_data = ID_READ;
+    ring_in_data = request;
     @(posedge ring_clk);
     #1;
     ring_in_valid = 1'b0;
@@ -256,6 +269,22 @@
     answer = (ring_answers == answered + 1) ? ring_answer : 32'hxxxx_xxxx;
   endtask
 
+  task automatic ring_read_id(output logic [31:0] answer);
+    ring_read(ID_READ, answer);
+  endtask
+
+  // Registers read after the scan shift, by their names in the netlist; each scan flop gives QN.
+  // CONTROL.FIXED_PASS_A must hold 1, and both stages of the rst_n synchronizer the released level
+  // 1, or else the shifted synchronizer itself would reset the engine and hide a missing rst_n.
+  function automatic bit shift_as_wanted();
+    return ~dut.\u_regs/control_fixed_pass_a$_SDFFE_PP0P_ .QN === 1'b1
+        && ~dut.\u_rst_sync/stage1_q$_DFF_P_ .QN === 1'b1
+        && ~dut.\u_rst_sync/stage2_q$_DFF_P_ .QN === 1'b1;
+  endfunction
+
+  // Pseudo-random shift data, a stream for each chain and each try
+  logic [15:0] lfsr [8];
+
   task automatic start_page();
     tokens = 0;
     token_errors = 0;
@@ -290,6 +319,8 @@
   initial begin
     logic [31:0] answer;
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("scan_reset=%s", scan_reset));
+    if (scan_reset != "both" && scan_reset != "ring") $fatal(1, "XCHECK FAIL +scan_reset=%s: give both or ring", scan_reset);
     read_case();
 
     // Power-up, then one whole page and a register read
@@ -332,10 +363,59 @@
     check_id("after reset", answer, ID_ANSWER);
     repeat (8) @(posedge ring_clk);
 
+    // A scan shift, then both resets (doc/interface.rst, Scan). The chains shift pseudo-random
+    // data, one try after another, until a try leaves FIXED_PASS_A at 1 and the rst_n synchronizer
+    // released, so that only rst_n can bring the bit back to 0.
+    phase = "scan shift";
+    shifting = 1'b1;
+    scan_tries = 0;
+    while (scan_tries < SCAN_TRIES) begin
+      scan_tries++;
+      for (int chain = 0; chain < 8; chain++) lfsr[chain] = 16'h1D0F + 16'(scan_tries * 8 + chain) * 16'd2417;
+      scan_en = 1'b1;
+      repeat (SCAN_SHIFT_CYCLES) begin
+        @(negedge clk);
+        for (int chain = 0; chain < 8; chain++) begin
+          lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
+          scan_in[chain] = lfsr[chain][0];
+        end
+      end
+      @(posedge clk);
+      #0.1;
+      if (shift_as_wanted()) break;
+    end
+    @(negedge clk);
+    scan_en = 1'b0;
+    scan_in = '0;
+    shifting = 1'b0;
+    if (!shift_as_wanted())
+      fail($sformatf("scan shift: no try of %0d left FIXED_PASS_A at 1 and the rst_n synchronizer released",
+                     SCAN_TRIES));
+    if (scan_reset == "both") rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    phase = scan_reset == "both" ? "both resets after scan" : "ring_rst_n alone after scan";
+    #(RESET_NS);
+    @(negedge clk);
+    rst_n = 1'b1;
+    ring_rst_n = 1'b1;
+    phase = "page after scan";
+    repeat (10) @(posedge ring_clk);
+    ring_read(CONTROL_READ, answer);
+    if (answer !== CONTROL_RESET_ANSWER)
+      fail($sformatf("after scan and %s: ring read of CONTROL answered %08h, expected %08h",
+                     scan_reset == "both" ? "both resets" : "ring_rst_n alone", answer, CONTROL_RESET_ANSWER));
+    start_page();
+    send_page();
+    finish_page("page after scan");
+    ring_read_id(answer);
+    check_id("after scan", answer, ID_ANSWER);
+    repeat (8) @(posedge ring_clk);
+
     if (unknowns != 0) fail($sformatf("%0d unknown samples of %0d", unknowns, judged));
     if (failures != 0) $error("netlist four-state check failed");
-    else $display("XCHECK PASS 0 unknown samples of %0d, case %s, %0d tokens a page, rst_n after %0d tokens",
-                  judged, case_name, expected_count, CUT_AFTER_TOKENS);
+    else $display("XCHECK PASS 0 unknown samples of %0d, case %s, %0d tokens a page, rst_n after %0d tokens, %s",
+                  judged, case_name, expected_count, CUT_AFTER_TOKENS,
+                  $sformatf("CONTROL 0 after scan try %0d and both resets", scan_tries));
     $finish;
   end
 
diff -u a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -416,6 +416,33 @@
 ]
 
 
+# Pages run again with CONTROL.FIXED_PASS_A set from a segment on: name, page, first fixed segment
+FIXED_CASES = [
+    ("text_fixed1", "text", 1),
+    ("text_fixed2", "text", 2),
+    ("text_fixed3", "text", 3),
+    ("text_fixed4", "text", 4),
+    ("random_fixed1", "random", 1),
+    ("short_fixed1", "short", 1),
+]
+
+
+def fixed_from(first):
+    return range(first, model.SEGMENT_COUNT)
+
+
+def expect_fixed(result, base, first):
+    # A page of literals has nothing to choose, so its tokens stay. Elsewhere segment first must
+    # change against both the page without the bit and the page with the bit from first + 1 on,
+    # so that the bit applied one segment early or late is seen.
+    if base.matches == 0:
+        return result.tokens == base.tokens and result.histogram == base.histogram
+    later = model.run_page(base.page, base.max_match, fixed_from(first + 1)) if first < 7 else base
+    return (result.segments[first].tokens != base.segments[first].tokens
+            and result.segments[first].tokens != later.segments[first].tokens
+            and all(result.segments[s].tokens == base.segments[s].tokens for s in range(first)))
+
+
 def case_files(name, result):
     return {
         f"{name}.page.hex": model.page_hex_lines(result.page),
@@ -424,6 +451,29 @@
     }
 
 
+def check_files(files, folder, check):
+    passed = failed = 0
+    for filename, lines in files.items():
+        path = os.path.join(folder, filename)
+        text = "\n".join(lines) + "\n"
+        if check:
+            try:
+                with open(path) as handle:
+                    same = handle.read() == text
+            except OSError:
+                same = False
+            if same:
+                passed += 1
+            else:
+                print(f"  FAILED: {path} differs from the model")
+                failed += 1
+        else:
+            os.makedirs(folder, exist_ok=True)
+            with open(path, "w") as handle:
+                handle.write(text)
+    return passed, failed
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", default=HERE, help="output folder (default: this folder)")
@@ -434,6 +484,7 @@
 
     passed = 0
     failed = 0
+    results = {}
     for name, seed, maker, expect in CASES:
         page = bytes(maker(Lcg(seed)))
         result = model.run_page(page, args.max_match)
@@ -448,24 +499,27 @@
         else:
             print(f"  FAILED: the page does not show what the case is for ({expect.__name__})")
             failed += 1
-        for filename, lines in case_files(name, result).items():
-            path = os.path.join(args.out, filename)
-            text = "\n".join(lines) + "\n"
-            if args.check:
-                try:
-                    with open(path) as handle:
-                        same = handle.read() == text
-                except OSError:
-                    same = False
-                if same:
-                    passed += 1
-                else:
-                    print(f"  FAILED: {path} differs from the model")
-                    failed += 1
-            else:
-                os.makedirs(args.out, exist_ok=True)
-                with open(path, "w") as handle:
-                    handle.write(text)
+        counts = check_files(case_files(name, result), args.out, args.check)
+        passed += counts[0]
+        failed += counts[1]
+        results[name] = result
+
+    for name, page_name, first in FIXED_CASES:
+        base = results[page_name]
+        result = model.run_page(base.page, args.max_match, fixed_from(first))
+        print(f"{name} ({page_name} with the fixed code in pass A from segment {first}):")
+        for line in model.summary_lines(result):
+            print("  " + line)
+        if expect_fixed(result, base, first):
+            passed += 1
+        else:
+            print(f"  FAILED: segment {first} does not show the bit applied from it on")
+            failed += 1
+        files = case_files(name, result)
+        del files[f"{name}.page.hex"]
+        counts = check_files(files, args.out, args.check)
+        passed += counts[0]
+        failed += counts[1]
     print(f"{passed} passed, {failed} failed")
     return 1 if failed else 0
 
diff -u a/tests/model_selftest.py b/tests/model_selftest.py
--- a/tests/model_selftest.py
+++ b/tests/model_selftest.py
@@ -172,6 +172,66 @@
     assert result.histogram[model.DIST_BASE] == 128
 
 
+CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
+CASE_PAGES = ["text", "runs", "random", "zeros", "short", "mixed", "cand1", "far", "dual", "decoy"]
+
+
+def test_fixed_pass_a_off():
+    # With no segment fixed, every page gives its committed tokens and histogram byte for byte
+    for name in CASE_PAGES:
+        page = model.read_page_hex(os.path.join(CASES, name + ".page.hex"))
+        for result in (model.run_page(page), model.run_page(page, fixed_a=())):
+            text = "\n".join(model.token_hex_lines(result.tokens)) + "\n"
+            with open(os.path.join(CASES, name + ".tok.hex")) as handle:
+                assert handle.read() == text, name
+            text = "\n".join(model.hist_hex_lines(result.histogram)) + "\n"
+            with open(os.path.join(CASES, name + ".hist.hex")) as handle:
+                assert handle.read() == text, name
+
+
+def test_fixed_pass_a_on():
+    # Pass A of each fixed segment prices with the fixed code, pass B with the estimate of its
+    # counts, and at least one page changes
+    changed = []
+    for name in CASE_PAGES:
+        page = model.read_page_hex(os.path.join(CASES, name + ".page.hex"))
+        normal = model.run_page(page)
+        fixed = model.run_page(page, fixed_a=range(1, 8))
+        for segment in fixed.segments:
+            assert segment.lengths_a == model.fixed_lengths()
+            assert segment.lengths_b == model.estimate_lengths(segment.histogram_a, segment.tokens_a,
+                                                                 segment.matches_a)
+        assert fixed.segments[0].tokens == normal.segments[0].tokens
+        if fixed.tokens != normal.tokens:
+            changed.append(name)
+    assert "text" in changed, changed
+
+
+def test_fixed_pass_a_one_segment():
+    # Segment 3 alone: segments 0 to 2 stay, segment 3 prices pass A with the fixed code, and
+    # segment 4 starts again from pass B of segment 3
+    page = model.read_page_hex(os.path.join(CASES, "text.page.hex"))
+    normal = model.run_page(page)
+    result = model.run_page(page, fixed_a={3})
+    assert [s.tokens for s in result.segments[:3]] == [s.tokens for s in normal.segments[:3]]
+    assert result.segments[3].lengths_a == model.fixed_lengths()
+    assert normal.segments[3].lengths_a == normal.segments[2].lengths_b
+    assert result.segments[3].tokens != normal.segments[3].tokens
+    assert result.segments[4].lengths_a == result.segments[3].lengths_b
+
+
+def test_fixed_pass_a_limits():
+    page = bytes(model.PAGE_BYTES)
+    for bad in ({0}, {8}):
+        try:
+            model.run_page(page, fixed_a=bad)
+        except model.ModelError:
+            continue
+        raise AssertionError(f"run_page took fixed_a {bad}")
+    assert model.segment_list("1-7") == frozenset(range(1, 8))
+    assert model.segment_list("3,5-6") == frozenset({3, 5, 6})
+
+
 # Deflate bases, for an encoder that does not share the model's tables
 LENGTH_BASES = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59,
                 67, 83, 99, 115, 131, 163, 195, 227, 258]
