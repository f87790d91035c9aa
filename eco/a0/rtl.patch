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
@@ -0,0 +1,25 @@
+// Metal revision number, one tie pair a bit
+module psel_revision #(
+  parameter [15:0] VALUE = 16'h0000
+) (
+  output wire [15:0] revision
+);
+
+  psel_tiebit #(.VALUE(VALUE[0])) bit_0 (.bit_value(revision[0]));
+  psel_tiebit #(.VALUE(VALUE[1])) bit_1 (.bit_value(revision[1]));
+  psel_tiebit #(.VALUE(VALUE[2])) bit_2 (.bit_value(revision[2]));
+  psel_tiebit #(.VALUE(VALUE[3])) bit_3 (.bit_value(revision[3]));
+  psel_tiebit #(.VALUE(VALUE[4])) bit_4 (.bit_value(revision[4]));
+  psel_tiebit #(.VALUE(VALUE[5])) bit_5 (.bit_value(revision[5]));
+  psel_tiebit #(.VALUE(VALUE[6])) bit_6 (.bit_value(revision[6]));
+  psel_tiebit #(.VALUE(VALUE[7])) bit_7 (.bit_value(revision[7]));
+  psel_tiebit #(.VALUE(VALUE[8])) bit_8 (.bit_value(revision[8]));
+  psel_tiebit #(.VALUE(VALUE[9])) bit_9 (.bit_value(revision[9]));
+  psel_tiebit #(.VALUE(VALUE[10])) bit_10 (.bit_value(revision[10]));
+  psel_tiebit #(.VALUE(VALUE[11])) bit_11 (.bit_value(revision[11]));
+  psel_tiebit #(.VALUE(VALUE[12])) bit_12 (.bit_value(revision[12]));
+  psel_tiebit #(.VALUE(VALUE[13])) bit_13 (.bit_value(revision[13]));
+  psel_tiebit #(.VALUE(VALUE[14])) bit_14 (.bit_value(revision[14]));
+  psel_tiebit #(.VALUE(VALUE[15])) bit_15 (.bit_value(revision[15]));
+
+endmodule
diff -ruN a/rtl/psel_tiebit.v b/rtl/psel_tiebit.v
--- /dev/null
+++ b/rtl/psel_tiebit.v
@@ -0,0 +1,12 @@
+// One bit set in metal: a tie-high and a tie-low cell side by side, with the bit's net on one of
+// them. Synthesis takes this module as a black box and the two cells are linked in after it, so
+// that no constant reaches the read logic and a later metal change can move the net.
+module psel_tiebit #(
+  parameter VALUE = 1'b0
+) (
+  output wire bit_value
+);
+
+  assign bit_value = VALUE;
+
+endmodule
