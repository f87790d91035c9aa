The CONTROL register of release 1.4 (doc/interface.rst, Registers): the RTL change, applied by make to a copy of rtl/ (doc/eco.rst)

diff --git a/rtl/psel.v b/rtl/psel.v
index 77c90c3..9b4d10f 100644
--- a/rtl/psel.v
+++ b/rtl/psel.v
@@ -99,6 +99,7 @@ module psel #(
   wire       loading;
   wire [2:0] segment;
   wire       page_done;
+  wire       fixed_pass_a;
 
   psel_seq u_seq (
     .clk                (clk),
@@ -108,6 +109,7 @@ module psel #(
     .load_done          (load_done),
     .frame_error        (frame_error),
     .clear_start        (clear_start),
+    .fixed_pass_a       (fixed_pass_a),
     .fixed_load         (fixed_load),
     .search_clear_done  (search_clear_done),
     .lengths_clear_done (lengths_clear_done),
@@ -395,7 +397,8 @@ module psel #(
     .req_wdata   (req_wdata),
     .ack_toggle  (ack_toggle),
     .rsp_error   (rsp_error),
-    .rsp_data    (rsp_data)
+    .rsp_data    (rsp_data),
+    .fixed_pass_a (fixed_pass_a)
   );
 
   psel_ring u_ring (
diff --git a/rtl/psel_regs.v b/rtl/psel_regs.v
index b2cb361..f38e93d 100644
--- a/rtl/psel_regs.v
+++ b/rtl/psel_regs.v
@@ -20,7 +20,8 @@ module psel_regs (
   input  wire [15:0] req_wdata,
   output reg         ack_toggle,
   output reg         rsp_error,
-  output reg  [15:0] rsp_data
+  output reg  [15:0] rsp_data,
+  output wire        fixed_pass_a
 );
 
   localparam [7:0] ADDR_ID = 8'h00;
@@ -30,6 +31,7 @@ module psel_regs (
   localparam [7:0] ADDR_PAGE_CYCLES = 8'h04;
   localparam [7:0] ADDR_PAGE_TOKENS = 8'h05;
   localparam [7:0] ADDR_SCRATCH = 8'h06;
+  localparam [7:0] ADDR_CONTROL = 8'h07;
   localparam [15:0] BLOCK_ID = 16'h5E15;
 
   // Bridge reset
@@ -87,12 +89,14 @@ module psel_regs (
   wire addr_page_cycles = access_addr == ADDR_PAGE_CYCLES;
   wire addr_page_tokens = access_addr == ADDR_PAGE_TOKENS;
   wire addr_scratch = access_addr == ADDR_SCRATCH;
-  wire writable = addr_pages | addr_frame_errors | addr_scratch;
+  wire addr_control = access_addr == ADDR_CONTROL;
+  wire writable = addr_pages | addr_frame_errors | addr_scratch | addr_control;
   wire readable = writable | addr_id | addr_status | addr_page_cycles | addr_page_tokens;
 
   wire write_pages = execute & access_write & addr_pages;
   wire write_frame_errors = execute & access_write & addr_frame_errors;
   wire write_scratch = execute & access_write & addr_scratch;
+  wire write_control = execute & access_write & addr_control;
 
   // Counted registers
   reg [15:0] pages;
@@ -123,6 +127,18 @@ module psel_regs (
       scratch <= access_wdata;
   end
 
+  // Control
+  reg control_fixed_pass_a;
+
+  always @(posedge clk) begin
+    if (rst)
+      control_fixed_pass_a <= 1'b0;
+    else if (write_control)
+      control_fixed_pass_a <= access_wdata[0];
+  end
+
+  assign fixed_pass_a = control_fixed_pass_a;
+
   // Page cycles
   // The run restarts at 1 on a first beat or on a page's end, so the start and end edges are
   // both counted once. It saturates at 0xFFFF.
@@ -181,6 +197,7 @@ module psel_regs (
       ADDR_PAGE_CYCLES: read_value = page_cycles;
       ADDR_PAGE_TOKENS: read_value = {3'd0, page_tokens};
       ADDR_SCRATCH: read_value = scratch;
+      ADDR_CONTROL: read_value = {15'd0, control_fixed_pass_a};
       default: read_value = 16'd0;
     endcase
   end
diff --git a/rtl/psel_seq.v b/rtl/psel_seq.v
index 050a3e5..726f9d0 100644
--- a/rtl/psel_seq.v
+++ b/rtl/psel_seq.v
@@ -2,7 +2,9 @@
 // histograms are cleared, then each segment runs cost A, trace A, the
 // estimate, cost B and trace B, with trace B beside cost A of the next
 // segment. Progress is kept as step counts (step 2s+p is segment s, pass p),
-// and each unit starts as soon as the steps it depends on are done.
+// and each unit starts as soon as the steps it depends on are done. With
+// fixed_pass_a set as a cost pass B ends, the lengths go back to the fixed
+// code before the next segment's pass A.
 module psel_seq (
   input  wire       clk,
   input  wire       rst,
@@ -13,6 +15,7 @@ module psel_seq (
   input  wire       load_done,
   input  wire       frame_error,
   output reg        clear_start,
+  input  wire       fixed_pass_a,
   output reg        fixed_load,
   input  wire       search_clear_done,
   input  wire       lengths_clear_done,
@@ -90,7 +93,7 @@ module psel_seq (
       clear_pending <= 3'b000;
     end else begin
       clear_start <= hist_done;
-      fixed_load <= hist_done;
+      fixed_load <= hist_done | (fixed_pass_a & cost_done & cost_step[0]);
       if (hist_done) begin
         load_enable <= 1'b1;
         page_loaded <= 1'b0;
@@ -206,4 +209,10 @@ module psel_seq (
   assign busy = loading | page_loaded;
   assign segment = trace_step[4] ? 3'd7 : trace_step[3:1];
 
+  // A reload of the fixed code must be done before a cost pass loads its prices
+  always @(posedge clk) begin
+    if (!rst)
+      assert (!(fixed_load && cost_start));
+  end
+
 endmodule
