The low-power revision psel_lp (eco/lowpower/README.rst): the RTL change, applied by make to the copy after the CONTROL change's patches

diff -ru a/rtl/psel.v b/rtl/psel.v
--- a/rtl/psel.v
+++ b/rtl/psel.v
@@ -185,6 +185,7 @@
   ) u_search (
     .clk             (clk),
     .rst             (rst),
+    .scan_en         (scan_en),
     .clear_start     (clear_start),
     .search_start    (search_start),
     .search_seg      (search_seg),
@@ -258,6 +259,7 @@
   ) u_cost (
     .clk          (clk),
     .rst          (rst),
+    .scan_en      (scan_en),
     .cost_start   (cost_start),
     .cost_done    (cost_done),
     .cand_ce      (cost_cand_ce),
@@ -276,6 +278,7 @@
   wire         choice_grant;
   wire [63:0]  choice_rdata;
   wire         trace_cand_ce;
+  wire         trace_active;
   wire [7:0]   trace_cand_addr;
   wire [127:0] trace_cand_rdata;
   wire         trace_seg_rd_en;
@@ -298,11 +301,13 @@
   psel_trace u_trace (
     .clk               (clk),
     .rst               (rst),
+    .scan_en           (scan_en),
     .trace_start       (trace_start),
     .trace_pass        (trace_pass),
     .trace_first_seg   (trace_first_seg),
     .trace_last_seg    (trace_last_seg),
     .trace_done        (trace_done),
+    .active_out        (trace_active),
     .choice_ce         (trace_choice_ce),
     .choice_addr       (trace_choice_addr),
     .choice_grant      (choice_grant),
@@ -421,51 +426,65 @@
   // Window copies: line writes from ingress into both copies, reads by search
   wire win_write_even = win_we & ~win_line[0];
   wire win_write_odd = win_we & win_line[0];
+  wire win0_even_request = win_write_even | win0_even_ce;
+  wire win0_odd_request = win_write_odd | win0_odd_ce;
+  wire win1_even_request = win_write_even | win1_even_ce;
+  wire win1_odd_request = win_write_odd | win1_odd_ce;
 
   psel_ram_64x256 u_win0_even (
-    .clk   (clk),
-    .ce    (win_write_even | win0_even_ce),
-    .we    (win_write_even),
-    .addr  (win_write_even ? win_line[6:1] : win0_even_addr),
-    .wdata (win_wdata),
-    .rdata (win0_even_rdata)
+    .clk          (clk),
+    .clock_enable (win0_even_request),
+    .test_enable  (scan_en),
+    .ce           (win0_even_request),
+    .we           (win_write_even),
+    .addr         (win_write_even ? win_line[6:1] : win0_even_addr),
+    .wdata        (win_wdata),
+    .rdata        (win0_even_rdata)
   );
 
   psel_ram_64x256 u_win0_odd (
-    .clk   (clk),
-    .ce    (win_write_odd | win0_odd_ce),
-    .we    (win_write_odd),
-    .addr  (win_write_odd ? win_line[6:1] : win0_odd_addr),
-    .wdata (win_wdata),
-    .rdata (win0_odd_rdata)
+    .clk          (clk),
+    .clock_enable (win0_odd_request),
+    .test_enable  (scan_en),
+    .ce           (win0_odd_request),
+    .we           (win_write_odd),
+    .addr         (win_write_odd ? win_line[6:1] : win0_odd_addr),
+    .wdata        (win_wdata),
+    .rdata        (win0_odd_rdata)
   );
 
   psel_ram_64x256 u_win1_even (
-    .clk   (clk),
-    .ce    (win_write_even | win1_even_ce),
-    .we    (win_write_even),
-    .addr  (win_write_even ? win_line[6:1] : win1_even_addr),
-    .wdata (win_wdata),
-    .rdata (win1_even_rdata)
+    .clk          (clk),
+    .clock_enable (win1_even_request),
+    .test_enable  (scan_en),
+    .ce           (win1_even_request),
+    .we           (win_write_even),
+    .addr         (win_write_even ? win_line[6:1] : win1_even_addr),
+    .wdata        (win_wdata),
+    .rdata        (win1_even_rdata)
   );
 
   psel_ram_64x256 u_win1_odd (
-    .clk   (clk),
-    .ce    (win_write_odd | win1_odd_ce),
-    .we    (win_write_odd),
-    .addr  (win_write_odd ? win_line[6:1] : win1_odd_addr),
-    .wdata (win_wdata),
-    .rdata (win1_odd_rdata)
+    .clk          (clk),
+    .clock_enable (win1_odd_request),
+    .test_enable  (scan_en),
+    .ce           (win1_odd_request),
+    .we           (win_write_odd),
+    .addr         (win_write_odd ? win_line[6:1] : win1_odd_addr),
+    .wdata        (win_wdata),
+    .rdata        (win1_odd_rdata)
   );
 
   // Head table, search only
   psel_ram_256x64 u_head (
-    .clk   (clk),
-    .ce    (head_ce),
-    .we    (head_we),
-    .addr  (head_addr),
-    .wdata (head_wdata),
-    .rdata (head_rdata)
+    .clk          (clk),
+    .clock_enable (head_ce),
+    .test_enable  (scan_en),
+    .ce           (head_ce),
+    .we           (head_we),
+    .addr         (head_addr),
+    .wdata        (head_wdata),
+    .rdata        (head_rdata)
   );
 
   // Candidate buffers: search writes buffer seg % 2, cost and trace read theirs
@@ -480,22 +499,34 @@
   wire [7:0]   cand0_read_addr = cand0_cost_read ? cost_cand_addr : trace_cand_addr;
   wire [7:0]   cand1_read_addr = cand1_cost_read ? cost_cand_addr : trace_cand_addr;
 
+  // The trace's read is decided by logic late in its cycle, and deciding it a
+  // cycle earlier would take tok_ready beyond the port registers. So the trace
+  // side of each clock gate follows the trace's running state, which covers
+  // every read, and each cycle in which the trace runs on the buffer without a
+  // read gives the macro one clock pulse without an access.
+  wire         cand0_trace_run = trace_active & ~trace_buffer;
+  wire         cand1_trace_run = trace_active & trace_buffer;
+
   psel_ram_256x128 u_cand0 (
-    .clk   (clk),
-    .ce    (cand0_write | cand0_cost_read | cand0_trace_read),
-    .we    (cand0_write),
-    .addr  (cand0_write ? search_cand_addr : cand0_read_addr),
-    .wdata (search_cand_wdata),
-    .rdata (cand0_rdata)
+    .clk          (clk),
+    .clock_enable (cand0_write | cand0_cost_read | cand0_trace_run),
+    .test_enable  (scan_en),
+    .ce           (cand0_write | cand0_cost_read | cand0_trace_read),
+    .we           (cand0_write),
+    .addr         (cand0_write ? search_cand_addr : cand0_read_addr),
+    .wdata        (search_cand_wdata),
+    .rdata        (cand0_rdata)
   );
 
   psel_ram_256x128 u_cand1 (
-    .clk   (clk),
-    .ce    (cand1_write | cand1_cost_read | cand1_trace_read),
-    .we    (cand1_write),
-    .addr  (cand1_write ? search_cand_addr : cand1_read_addr),
-    .wdata (search_cand_wdata),
-    .rdata (cand1_rdata)
+    .clk          (clk),
+    .clock_enable (cand1_write | cand1_cost_read | cand1_trace_run),
+    .test_enable  (scan_en),
+    .ce           (cand1_write | cand1_cost_read | cand1_trace_read),
+    .we           (cand1_write),
+    .addr         (cand1_write ? search_cand_addr : cand1_read_addr),
+    .wdata        (search_cand_wdata),
+    .rdata        (cand1_rdata)
   );
 
   assign cost_cand_rdata = cost_buffer ? cand1_rdata : cand0_rdata;
@@ -505,34 +536,38 @@
   assign choice_grant = ~cost_choice_we;
 
   psel_ram_128x64 u_choice (
-    .clk   (clk),
-    .ce    (cost_choice_we | trace_choice_ce),
-    .we    (cost_choice_we),
-    .addr  (cost_choice_we ? {cost_buffer, cost_choice_addr} : {trace_buffer, trace_choice_addr}),
-    .wdata (cost_choice_wdata),
-    .rdata (choice_rdata)
+    .clk          (clk),
+    .clock_enable (cost_choice_we | trace_choice_ce),
+    .test_enable  (scan_en),
+    .ce           (cost_choice_we | trace_choice_ce),
+    .we           (cost_choice_we),
+    .addr         (cost_choice_we ? {cost_buffer, cost_choice_addr} : {trace_buffer, trace_choice_addr}),
+    .wdata        (cost_choice_wdata),
+    .rdata        (choice_rdata)
   );
 
   // Segment histogram: trace pass A, then the estimate
   psel_rf_64x64 u_seg_hist (
-    .clk     (clk),
-    .rd_en   (trace_seg_rd_en | lengths_seg_rd_en),
-    .rd_addr (trace_seg_rd_en ? trace_seg_rd_addr : lengths_seg_rd_addr),
-    .rd_data (seg_hist_rd_data),
-    .wr_en   (trace_seg_wr_en | lengths_seg_wr_en),
-    .wr_addr (trace_seg_wr_en ? trace_seg_wr_addr : lengths_seg_wr_addr),
-    .wr_data (trace_seg_wr_en ? trace_seg_wr_data : lengths_seg_wr_data)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .rd_en       (trace_seg_rd_en | lengths_seg_rd_en),
+    .rd_addr     (trace_seg_rd_en ? trace_seg_rd_addr : lengths_seg_rd_addr),
+    .rd_data     (seg_hist_rd_data),
+    .wr_en       (trace_seg_wr_en | lengths_seg_wr_en),
+    .wr_addr     (trace_seg_wr_en ? trace_seg_wr_addr : lengths_seg_wr_addr),
+    .wr_data     (trace_seg_wr_en ? trace_seg_wr_data : lengths_seg_wr_data)
   );
 
   // Page histogram: trace pass B, then the read-out
   psel_rf_128x64 u_page_hist (
-    .clk     (clk),
-    .rd_en   (trace_page_rd_en | hist_page_rd_en),
-    .rd_addr (trace_page_rd_en ? trace_page_rd_addr : hist_page_rd_addr),
-    .rd_data (page_hist_rd_data),
-    .wr_en   (trace_page_wr_en | hist_page_wr_en),
-    .wr_addr (trace_page_wr_en ? trace_page_wr_addr : hist_page_wr_addr),
-    .wr_data (trace_page_wr_en ? trace_page_wr_data : hist_page_wr_data)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .rd_en       (trace_page_rd_en | hist_page_rd_en),
+    .rd_addr     (trace_page_rd_en ? trace_page_rd_addr : hist_page_rd_addr),
+    .rd_data     (page_hist_rd_data),
+    .wr_en       (trace_page_wr_en | hist_page_wr_en),
+    .wr_addr     (trace_page_wr_en ? trace_page_wr_addr : hist_page_wr_addr),
+    .wr_data     (trace_page_wr_en ? trace_page_wr_data : hist_page_wr_data)
   );
 
   // Port ownership
diff -ru a/rtl/psel_cost.v b/rtl/psel_cost.v
--- a/rtl/psel_cost.v
+++ b/rtl/psel_cost.v
@@ -13,6 +13,7 @@
 ) (
   input  wire          clk,
   input  wire          rst,
+  input  wire          scan_en,
 
   input  wire          cost_start,
   output reg           cost_done,
@@ -94,16 +95,24 @@
   genvar v;
   genvar n;
 
-  // Price of each length symbol, loaded at pass start
+  // Price of each length symbol, loaded at pass start. Bank gates are forced
+  // on in reset, so that a bank takes every clock edge of a reset.
   reg [5*SYMBOLS-1:0] length_price;
+  wire price_clk;
+
+  psel_icg u_icg_price (
+    .clk         (clk),
+    .enable      (rst | cost_start),
+    .test_enable (scan_en),
+    .gclk        (price_clk)
+  );
 
   generate
     for (s = 0; s < SYMBOLS; s = s + 1) begin : symbol
       localparam [4:0] EXTRA_BITS = extra_bits_of(s);
 
-      always @(posedge clk) begin
-        if (cost_start)
-          length_price[5*s +: 5] <= {1'b0, ll_len[4*(257+s) +: 4]} + EXTRA_BITS;
+      always @(posedge price_clk) begin
+        length_price[5*s +: 5] <= {1'b0, ll_len[4*(257+s) +: 4]} + EXTRA_BITS;
       end
     end
   endgenerate
@@ -359,10 +368,22 @@
       cost_latest <= take_literal ? literal_cost : best_cost;
   end
 
-  // The history shifts every cycle. Before the first position it fills with
-  // the zero of cost[512], and entries past the segment end are never read
-  // for a length that a candidate reaches.
-  always @(posedge clk) begin
+  // The history shifts in every cycle of a pass and stops between passes.
+  // Before the first position it fills with the zero of cost[512], and
+  // entries past the segment end are never read for a length that a
+  // candidate reaches, so what it held before the pass is never used.
+  wire pass_running = fetch_valid | read_valid | record_valid | priced_valid | offer_valid
+                    | arrival_valid | merge_valid | best_valid | choice_we;
+  wire history_clk;
+
+  psel_icg u_icg_history (
+    .clk         (clk),
+    .enable      (rst | pass_running),
+    .test_enable (scan_en),
+    .gclk        (history_clk)
+  );
+
+  always @(posedge history_clk) begin
     cost_history <= {cost_history[14*HISTORY-15:0], cost_latest};
   end
 
@@ -391,9 +412,6 @@
   end
 
   // Checks
-  wire pass_running = fetch_valid | read_valid | record_valid | priced_valid | offer_valid
-                    | arrival_valid | merge_valid | best_valid | choice_we;
-
   always @(posedge clk) begin
     if (!rst) begin
       assert (!(cost_start && pass_running));
diff -ru a/rtl/psel_ram_128x64.v b/rtl/psel_ram_128x64.v
--- a/rtl/psel_ram_128x64.v
+++ b/rtl/psel_ram_128x64.v
@@ -1,6 +1,8 @@
 // Single-port RAM of 128 words of 64 bits
 module psel_ram_128x64 (
   input         clk,
+  input         clock_enable,
+  input         test_enable,
   input         ce,
   input         we,
   input  [6:0]  addr,
@@ -8,8 +10,19 @@
   output [63:0] rdata
 );
 
+  // Macro clock gate. The macro keeps ce, so a wrong enable can drop an
+  // access but never add one.
+  wire macro_clk;
+
+  psel_icg u_icg (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gclk        (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ru a/rtl/psel_ram_256x128.v b/rtl/psel_ram_256x128.v
--- a/rtl/psel_ram_256x128.v
+++ b/rtl/psel_ram_256x128.v
@@ -1,6 +1,8 @@
 // Single-port RAM of 256 words of 128 bits
 module psel_ram_256x128 (
   input          clk,
+  input          clock_enable,
+  input          test_enable,
   input          ce,
   input          we,
   input  [7:0]   addr,
@@ -8,8 +10,19 @@
   output [127:0] rdata
 );
 
+  // Macro clock gate. The macro keeps ce, so a wrong enable can drop an
+  // access but never add one.
+  wire macro_clk;
+
+  psel_icg u_icg (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gclk        (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ru a/rtl/psel_ram_256x64.v b/rtl/psel_ram_256x64.v
--- a/rtl/psel_ram_256x64.v
+++ b/rtl/psel_ram_256x64.v
@@ -1,6 +1,8 @@
 // Single-port RAM of 256 words of 64 bits
 module psel_ram_256x64 (
   input         clk,
+  input         clock_enable,
+  input         test_enable,
   input         ce,
   input         we,
   input  [7:0]  addr,
@@ -8,8 +10,19 @@
   output [63:0] rdata
 );
 
+  // Macro clock gate. The macro keeps ce, so a wrong enable can drop an
+  // access but never add one.
+  wire macro_clk;
+
+  psel_icg u_icg (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gclk        (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ru a/rtl/psel_ram_64x256.v b/rtl/psel_ram_64x256.v
--- a/rtl/psel_ram_64x256.v
+++ b/rtl/psel_ram_64x256.v
@@ -1,6 +1,8 @@
 // Single-port RAM of 64 words of 256 bits
 module psel_ram_64x256 (
   input          clk,
+  input          clock_enable,
+  input          test_enable,
   input          ce,
   input          we,
   input  [5:0]   addr,
@@ -8,8 +10,19 @@
   output [255:0] rdata
 );
 
+  // Macro clock gate. The macro keeps ce, so a wrong enable can drop an
+  // access but never add one.
+  wire macro_clk;
+
+  psel_icg u_icg (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gclk        (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ru a/rtl/psel_rf_128x64.v b/rtl/psel_rf_128x64.v
--- a/rtl/psel_rf_128x64.v
+++ b/rtl/psel_rf_128x64.v
@@ -1,6 +1,7 @@
 // Register file of 128 words of 64 bits, one read and one write port
 module psel_rf_128x64 (
   input         clk,
+  input         test_enable,
   input         rd_en,
   input  [6:0]  rd_addr,
   output [63:0] rd_data,
@@ -9,12 +10,30 @@
   input  [63:0] wr_data
 );
 
+  // Read and write clock gates, enabled by the requests that the macro keeps
+  wire read_clk;
+  wire write_clk;
+
+  psel_icg u_icg_read (
+    .clk         (clk),
+    .enable      (rd_en),
+    .test_enable (test_enable),
+    .gclk        (read_clk)
+  );
+
+  psel_icg u_icg_write (
+    .clk         (clk),
+    .enable      (wr_en),
+    .test_enable (test_enable),
+    .gclk        (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (rd_en),
     .raddr_in  (rd_addr),
     .rdata_out (rd_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wr_en),
     .waddr_in  (wr_addr),
     .wdata_in  (wr_data),
diff -ru a/rtl/psel_rf_64x64.v b/rtl/psel_rf_64x64.v
--- a/rtl/psel_rf_64x64.v
+++ b/rtl/psel_rf_64x64.v
@@ -1,6 +1,7 @@
 // Register file of 64 words of 64 bits, one read and one write port
 module psel_rf_64x64 (
   input         clk,
+  input         test_enable,
   input         rd_en,
   input  [5:0]  rd_addr,
   output [63:0] rd_data,
@@ -9,12 +10,30 @@
   input  [63:0] wr_data
 );
 
+  // Read and write clock gates, enabled by the requests that the macro keeps
+  wire read_clk;
+  wire write_clk;
+
+  psel_icg u_icg_read (
+    .clk         (clk),
+    .enable      (rd_en),
+    .test_enable (test_enable),
+    .gclk        (read_clk)
+  );
+
+  psel_icg u_icg_write (
+    .clk         (clk),
+    .enable      (wr_en),
+    .test_enable (test_enable),
+    .gclk        (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (rd_en),
     .raddr_in  (rd_addr),
     .rdata_out (rd_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wr_en),
     .waddr_in  (wr_addr),
     .wdata_in  (wr_data),
diff -ru a/rtl/psel_search.v b/rtl/psel_search.v
--- a/rtl/psel_search.v
+++ b/rtl/psel_search.v
@@ -11,6 +11,7 @@
 ) (
   input          clk,
   input          rst,
+  input          scan_en,
 
   input          clear_start,
   input          search_start,
@@ -239,14 +240,31 @@
 
   // Span registers and rotators. Copy 0 alternates between own spans (loaded
   // in even steps) and candidate 0 spans (odd steps), so one rotator serves
-  // both. The even macro's line is the low half of the circular span.
-  always @(posedge clk) begin
-    if (searching_q) begin
-      span0_q <= {win0_odd_rdata, win0_even_rdata};
-      span1_q <= {win1_odd_rdata, win1_even_rdata};
-      rotate0_q <= odd_step ? cand0_entry_q[5:0] : own_position_q[5:0];
-      rotate1_q <= cand1_entry_q[5:0];
-    end
+  // both. The even macro's line is the low half of the circular span. The
+  // span and candidate registers load only in a search, behind clock gates
+  // that are forced on in reset.
+  wire span_clk;
+  wire candidate_clk;
+
+  psel_icg u_icg_span (
+    .clk         (clk),
+    .enable      (rst | searching_q),
+    .test_enable (scan_en),
+    .gclk        (span_clk)
+  );
+
+  psel_icg u_icg_candidate (
+    .clk         (clk),
+    .enable      (rst | even_active),
+    .test_enable (scan_en),
+    .gclk        (candidate_clk)
+  );
+
+  always @(posedge span_clk) begin
+    span0_q <= {win0_odd_rdata, win0_even_rdata};
+    span1_q <= {win1_odd_rdata, win1_even_rdata};
+    rotate0_q <= odd_step ? cand0_entry_q[5:0] : own_position_q[5:0];
+    rotate1_q <= cand1_entry_q[5:0];
   end
 
   wire [SPAN_BITS-1:0] span0_bytes = rotate_span(span0_q, rotate0_q);
@@ -264,10 +282,11 @@
       own_q <= span0_bytes;
       hash_q <= hash;
     end
-    if (even_active) begin
-      cand0_bytes_q <= span0_bytes;
-      cand1_bytes_q <= span1_bytes;
-    end
+  end
+
+  always @(posedge candidate_clk) begin
+    cand0_bytes_q <= span0_bytes;
+    cand1_bytes_q <= span1_bytes;
   end
 
   // Byte compare
diff -ru a/rtl/psel_trace.v b/rtl/psel_trace.v
--- a/rtl/psel_trace.v
+++ b/rtl/psel_trace.v
@@ -6,12 +6,14 @@
 module psel_trace (
   input  wire         clk,
   input  wire         rst,
+  input  wire         scan_en,
 
   input  wire         trace_start,
   input  wire         trace_pass,
   input  wire         trace_first_seg,
   input  wire         trace_last_seg,
   output reg          trace_done,
+  output wire         active_out,
 
   output wire         choice_ce,
   output wire [5:0]   choice_addr,
@@ -58,7 +60,6 @@
   reg        token_seen;
 
   // Prefetch buffer, a ring of five slots from head_slot
-  reg [63:0] choice_buffer [0:4];
   reg [2:0]  head_slot;
   reg [2:0]  tail_slot;
   reg [2:0]  fill_slot;
@@ -89,6 +90,8 @@
   reg        stage3_forward;
   reg [63:0] written_word;
 
+  assign active_out = active;
+
   // Choice prefetch
   wire [3:0] allocated_words = {1'b0, valid_words} + {3'b000, fetch_pending};
   wire       fetch_granted = choice_ce & choice_grant;
@@ -123,11 +126,11 @@
 
   always @(*) begin
     case (head_slot)
-      3'd0: head_word = choice_buffer[0];
-      3'd1: head_word = choice_buffer[1];
-      3'd2: head_word = choice_buffer[2];
-      3'd3: head_word = choice_buffer[3];
-      default: head_word = choice_buffer[4];
+      3'd0: head_word = choice_buffer[0].word;
+      3'd1: head_word = choice_buffer[1].word;
+      3'd2: head_word = choice_buffer[2].word;
+      3'd3: head_word = choice_buffer[3].word;
+      default: head_word = choice_buffer[4].word;
     endcase
   end
 
@@ -182,11 +185,29 @@
     if (fetch_granted) begin
       fill_slot <= tail_slot;
     end
-    if (fetch_pending) begin
-      choice_buffer[fill_slot] <= choice_rdata;
-    end
   end
 
+  // Each slot has a clock gate, enabled by its fill and forced on in reset
+  genvar k;
+
+  generate
+    for (k = 0; k < 5; k = k + 1) begin : choice_buffer
+      wire       word_clk;
+      reg [63:0] word;
+
+      psel_icg u_icg (
+        .clk         (clk),
+        .enable      (rst | (fetch_pending & (fill_slot == k))),
+        .test_enable (scan_en),
+        .gclk        (word_clk)
+      );
+
+      always @(posedge word_clk) begin
+        word <= choice_rdata;
+      end
+    end
+  endgenerate
+
   always @(posedge clk) begin
     if (rst) begin
       position <= 10'd0;
