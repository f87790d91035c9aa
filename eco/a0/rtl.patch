The tape-out base psel_a0 (eco/a0/README.rst): the REVISION register, applied by make to the copy after the CONTROL and low-power patches

diff -ruN a/rtl/psel_regs.v b/rtl/psel_regs.v
--- a/rtl/psel_regs.v
+++ b/rtl/psel_regs.v
@@ -32,7 +32,9 @@
   localparam [7:0] ADDR_PAGE_TOKENS = 8'h05;
   localparam [7:0] ADDR_SCRATCH = 8'h06;
   localparam [7:0] ADDR_CONTROL = 8'h07;
+  localparam [7:0] ADDR_REVISION = 8'h08;
   localparam [15:0] BLOCK_ID = 16'h5E15;
+  localparam [15:0] METAL_REVISION = 16'h00A0;
 
   // Bridge reset
   // The ring reset clears only the bridge half, so the register values survive it.
@@ -90,8 +92,9 @@
   wire addr_page_tokens = access_addr == ADDR_PAGE_TOKENS;
   wire addr_scratch = access_addr == ADDR_SCRATCH;
   wire addr_control = access_addr == ADDR_CONTROL;
+  wire addr_revision = access_addr == ADDR_REVISION;
   wire writable = addr_pages | addr_frame_errors | addr_scratch | addr_control;
-  wire readable = writable | addr_id | addr_status | addr_page_cycles | addr_page_tokens;
+  wire readable = writable | addr_id | addr_status | addr_page_cycles | addr_page_tokens | addr_revision;
 
   wire write_pages = execute & access_write & addr_pages;
   wire write_frame_errors = execute & access_write & addr_frame_errors;
@@ -185,6 +188,13 @@
       page_tokens <= token_run_next;
   end
 
+  // Metal revision
+  wire [15:0] revision;
+
+  psel_revision #(.VALUE(METAL_REVISION)) u_revision (
+    .revision (revision)
+  );
+
   // Read data
   reg [15:0] read_value;
 
@@ -198,6 +208,7 @@
       ADDR_PAGE_TOKENS: read_value = {3'd0, page_tokens};
       ADDR_SCRATCH: read_value = scratch;
       ADDR_CONTROL: read_value = {15'd0, control_fixed_pass_a};
+      ADDR_REVISION: read_value = revision;
       default: read_value = 16'd0;
     endcase
   end
diff -ruN a/rtl/psel_revision.v b/rtl/psel_revision.v
--- /dev/null
+++ b/rtl/psel_revision.v
@@ -0,0 +1,30 @@
+// Metal revision number, one tie pair a bit. VALUE picks the cell that drives each bit.
+module psel_revision #(
+  parameter [15:0] VALUE = 16'h0000
+) (
+  output wire [15:0] revision
+);
+
+  wire [15:0] high;
+  wire [15:0] low;
+
+  psel_tiebit bit_0 (.high(high[0]), .low(low[0]));
+  psel_tiebit bit_1 (.high(high[1]), .low(low[1]));
+  psel_tiebit bit_2 (.high(high[2]), .low(low[2]));
+  psel_tiebit bit_3 (.high(high[3]), .low(low[3]));
+  psel_tiebit bit_4 (.high(high[4]), .low(low[4]));
+  psel_tiebit bit_5 (.high(high[5]), .low(low[5]));
+  psel_tiebit bit_6 (.high(high[6]), .low(low[6]));
+  psel_tiebit bit_7 (.high(high[7]), .low(low[7]));
+  psel_tiebit bit_8 (.high(high[8]), .low(low[8]));
+  psel_tiebit bit_9 (.high(high[9]), .low(low[9]));
+  psel_tiebit bit_10 (.high(high[10]), .low(low[10]));
+  psel_tiebit bit_11 (.high(high[11]), .low(low[11]));
+  psel_tiebit bit_12 (.high(high[12]), .low(low[12]));
+  psel_tiebit bit_13 (.high(high[13]), .low(low[13]));
+  psel_tiebit bit_14 (.high(high[14]), .low(low[14]));
+  psel_tiebit bit_15 (.high(high[15]), .low(low[15]));
+
+  assign revision = (VALUE & high) | (~VALUE & low);
+
+endmodule
diff -ruN a/rtl/psel_tiebit.v b/rtl/psel_tiebit.v
--- /dev/null
+++ b/rtl/psel_tiebit.v
@@ -0,0 +1,12 @@
+// One bit set in metal: a tie-high and a tie-low cell side by side. Synthesis takes this module as
+// a black box and the two cells are linked in after it, so that no constant reaches the logic that
+// reads the bit, and a later metal change can move the bit's net from one cell to the other.
+module psel_tiebit (
+  output wire high,
+  output wire low
+);
+
+  assign high = 1'b1;
+  assign low = 1'b0;
+
+endmodule
