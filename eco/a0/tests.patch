The tape-out base psel_a0 (eco/a0/README.rst): the bench's REVISION run and the ring run's unmapped read moved from 0x08 to 0x09, applied by make to the copy after eco/a0/rtl.patch

diff -ruN a/tb/psel_tb.sv b/tb/psel_tb.sv
--- a/tb/psel_tb.sv
+++ b/tb/psel_tb.sv
@@ -23,7 +23,9 @@
   localparam logic [7:0] REG_PAGE_TOKENS = 8'h05;
   localparam logic [7:0] REG_SCRATCH = 8'h06;
   localparam logic [7:0] REG_CONTROL = 8'h07;
+  localparam logic [7:0] REG_REVISION = 8'h08;
   localparam logic [15:0] ID_VALUE = 16'h5E15;
+  localparam logic [15:0] REVISION_VALUE = 16'h00A0;
 
   // Bench limits. The interface gives no response latency, so a response may take 64 ring_clk cycles, and
   // one that has been pending for 24 must take the next idle slot.
@@ -1273,7 +1275,7 @@
     refused(1'b1, REG_PAGE_TOKENS, 16'h0202);
     refused(1'b0, 8'h0F, 16'h0000);
     refused(1'b1, 8'h0F, 16'h1111);
-    refused(1'b0, 8'h08, 16'h0000);
+    refused(1'b0, 8'h09, 16'h0000);
     refused(1'b1, 8'h10, 16'h2222);
     refused(1'b0, 8'h46, 16'h0000);
     refused(1'b1, 8'h86, 16'h3333);
@@ -1541,6 +1543,58 @@
     read_page_registers();
   endtask
 
+  // REVISION: reads from reset, refused writes, reads in traffic and after each reset alone
+  task automatic test_revision();
+    start_clean();
+    access_at(3, 1'b0, REG_REVISION, 16'h0000, REVISION_VALUE, 1'b0);
+    read(REG_REVISION, REVISION_VALUE);
+
+    // Writes refused and nothing changed
+    write(REG_SCRATCH, 16'h5A5A);
+    refused(1'b1, REG_REVISION, 16'h0000);
+    refused(1'b1, REG_REVISION, 16'hFFFF);
+    refused(1'b1, REG_REVISION, REVISION_VALUE ^ 16'h0001);
+    read(REG_REVISION, REVISION_VALUE);
+    read(REG_SCRATCH, model_scratch);
+    read_page_registers();
+
+    // Addresses one bit away from 0x08, all unmapped but ID
+    for (int bit_index = 0; bit_index < 8; bit_index++)
+      if (bit_index != 3) refused(1'b0, REG_REVISION ^ 8'(1 << bit_index), 16'h0000);
+    read(REG_CONTROL, 16'h0000);
+
+    // Reads between forwarded words while a page is parsed
+    add_job(TEXT);
+    wait (engine == ENGINE_TOKENS);
+    for (int n = 0; n < 8; n++) begin
+      wait_ring_free();
+      ring_request(1'b0, REG_REVISION, 16'h0000, REVISION_VALUE);
+      ring_traffic(6 + n, 50);
+    end
+    wait_ring_free();
+    ring_drive(1'b1, request(1'b1, 0, REG_REVISION, 16'h1234), 16'h0000, '1, 16'h0000, 1'b1);
+    ring_traffic(10, 50);
+    wait_ring_free();
+    wait_pages(1);
+    read_page_registers();
+    read(REG_REVISION, REVISION_VALUE);
+
+    // rst_n alone: refused while in effect, the value at release edge 3
+    engine_reset_begin();
+    clk_cycles(2);
+    refused(1'b0, REG_REVISION, 16'h0000);
+    engine_reset_end();
+    access_at(3, 1'b0, REG_REVISION, 16'h0000, REVISION_VALUE, 1'b0);
+    read(REG_SCRATCH, 16'h0000);
+
+    // ring_rst_n alone
+    ring_reset_begin();
+    ring_reset_end();
+    access_at(3, 1'b0, REG_REVISION, 16'h0000, REVISION_VALUE, 1'b0);
+    refused(1'b1, REG_REVISION, 16'h00A1);
+    read(REG_REVISION, REVISION_VALUE);
+  endtask
+
   initial begin : watchdog
     #1;
     #(time_limit_us * 1000.0 - 1.0);
@@ -1564,6 +1618,7 @@
       "ring": time_limit_us = 200.0;
       "control": time_limit_us = 300.0;
       "control_resets": time_limit_us = 300.0;
+      "revision": time_limit_us = 200.0;
       default: begin
         fail({"unknown test ", test_name});
         end_run();
@@ -1578,6 +1633,7 @@
       "ring": test_ring();
       "control": test_control();
       "control_resets": test_control_resets();
+      "revision": test_revision();
       default: ;
     endcase
     clk_cycles(50);
