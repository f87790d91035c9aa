The second die's base psel_b0 (eco/b0/README.rst): REVISION expected as 0x00B0 and nothing else, applied by make to the copy after eco/b0/rtl.patch

diff -ruN a/tb/psel_tb.sv b/tb/psel_tb.sv
--- a/tb/psel_tb.sv
+++ b/tb/psel_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [7:0] REG_CONTROL = 8'h07;
   localparam logic [7:0] REG_REVISION = 8'h08;
   localparam logic [15:0] ID_VALUE = 16'h5E15;
-  localparam logic [15:0] REVISION_VALUE = 16'h00A1;
+  localparam logic [15:0] REVISION_VALUE = 16'h00B0;
 
   // Bench limits. The interface gives no response latency, so a response may take 64 ring_clk cycles, and
   // one that has been pending for 24 must take the next idle slot.
