The first metal-only revision psel_a1 (eco/a1/README.rst): FRAME_ERRORS saturates at 0xFFFF and REVISION reads 0x00A1, applied by make to the copy after psel_a0's patches

diff -ruN a/rtl/psel_regs.v b/rtl/psel_regs.v
--- a/rtl/psel_regs.v
+++ b/rtl/psel_regs.v
@@ -2,7 +2,7 @@
 // A change of the request toggle, seen through u_sync_req, loads the held request into local
 // registers. The access executes in the next cycle, which also updates the response and turns
 // the acknowledge toggle. The counters follow the engine's event pulses, and a ring write to a
-// counter in the cycle it counts up keeps the written value plus one.
+// counter in the cycle it counts up keeps the written value plus one (FRAME_ERRORS stops at 0xFFFF).
 module psel_regs (
   input  wire        clk,
   input  wire        rst,
@@ -34,7 +34,7 @@
   localparam [7:0] ADDR_CONTROL = 8'h07;
   localparam [7:0] ADDR_REVISION = 8'h08;
   localparam [15:0] BLOCK_ID = 16'h5E15;
-  localparam [15:0] METAL_REVISION = 16'h00A0;
+  localparam [15:0] METAL_REVISION = 16'h00A1;
 
   // Bridge reset
   // The ring reset clears only the bridge half, so the register values survive it.
@@ -116,11 +116,15 @@
       pages <= pages_base + {15'd0, page_done};
   end
 
+  // FRAME_ERRORS saturates. The all-ones detect takes the value after a ring write, so that a
+  // write of 0xFFFF in the cycle that counts up is kept.
+  wire frame_errors_full = &frame_errors_base;
+
   always @(posedge clk) begin
     if (rst)
       frame_errors <= 16'd0;
     else
-      frame_errors <= frame_errors_base + {15'd0, frame_error};
+      frame_errors <= frame_errors_base + {15'd0, frame_error & ~frame_errors_full};
   end
 
   always @(posedge clk) begin
