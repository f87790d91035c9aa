The second die's base psel_b0 (eco/b0/README.rst): REVISION reads 0x00B0, applied by make to the copy after psel_a1's patches

diff -ruN a/rtl/psel_regs.v b/rtl/psel_regs.v
--- a/rtl/psel_regs.v
+++ b/rtl/psel_regs.v
@@ -34,7 +34,7 @@
   localparam [7:0] ADDR_CONTROL = 8'h07;
   localparam [7:0] ADDR_REVISION = 8'h08;
   localparam [15:0] BLOCK_ID = 16'h5E15;
-  localparam [15:0] METAL_REVISION = 16'h00A1;
+  localparam [15:0] METAL_REVISION = 16'h00B0;
 
   // Bridge reset
   // The ring reset clears only the bridge half, so the register values survive it.
