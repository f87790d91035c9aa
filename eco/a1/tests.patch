The first metal-only revision psel_a1 (eco/a1/README.rst): the bench's saturation run, REVISION expected as 0x00A1 and FRAME_ERRORS predicted saturating, applied by make to the copy after eco/a1/rtl.patch

diff -ruN a/tb/psel_tb.sv b/tb/psel_tb.sv
--- a/tb/psel_tb.sv
+++ b/tb/psel_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [7:0] REG_CONTROL = 8'h07;
   localparam logic [7:0] REG_REVISION = 8'h08;
   localparam logic [15:0] ID_VALUE = 16'h5E15;
-  localparam logic [15:0] REVISION_VALUE = 16'h00A0;
+  localparam logic [15:0] REVISION_VALUE = 16'h00A1;
 
   // Bench limits. The interface gives no response latency, so a response may take 64 ring_clk cycles, and
   // one that has been pending for 24 must take the next idle slot.
@@ -491,11 +491,11 @@
         load_beat = 0;
       end
     end else if (page_last && load_beat != PAGE_BEATS - 1) begin
-      model_frames++;
+      if (model_frames != 16'hFFFF) model_frames++;
       frames_dropped++;
       load_beat = 0;
     end else if (!page_last && load_beat == PAGE_BEATS - 1) begin
-      model_frames++;
+      if (model_frames != 16'hFFFF) model_frames++;
       frames_dropped++;
       dropping = 1'b1;
       load_beat = 0;
@@ -1289,13 +1289,13 @@
     write(REG_FRAME_ERRORS, 16'h00FF);
     read(REG_FRAME_ERRORS, model_frames);
 
-    // Counters wrap
+    // PAGES wraps, FRAME_ERRORS saturates
     write(REG_PAGES, 16'hFFFF);
     write(REG_FRAME_ERRORS, 16'hFFFF);
     add_job(ZEROS, JOB_EARLY, 0);
     wait (frames_dropped == 1);
     clk_cycles(20);
-    read(REG_FRAME_ERRORS, 16'h0000);
+    read(REG_FRAME_ERRORS, 16'hFFFF);
     add_job(SHORT);
     wait (engine == ENGINE_TOKENS);
 
@@ -1595,6 +1595,114 @@
     read(REG_REVISION, REVISION_VALUE);
   endtask
 
+  // FRAME_ERRORS saturation: counts up to 0xFFFF and stays, and a write of 0xFFFF in the counting
+  // cycle is kept
+  localparam int RACE_OFFSETS = 16;
+
+  task automatic framing_error();
+    int dropped;
+    dropped = frames_dropped;
+    add_job(ZEROS, JOB_EARLY, 0);
+    wait (frames_dropped == dropped + 1);
+    clk_cycles(20);
+  endtask
+
+  // A ring write of FRAME_ERRORS sampled at ring edge R, and a page with page_last on beat 0 whose
+  // beat is taken at clk edge offset + 2 after the ring edge before R. The value read back is
+  // returned, and the write must win or lose against the count as a whole.
+  task automatic write_against_count(int offset, logic [15:0] data, output logic [15:0] value);
+    int dropped;
+    write(REG_FRAME_ERRORS, 16'h0100);
+    source_pause = 1'b1;
+    dropped = frames_dropped;
+    add_job(ZEROS, JOB_EARLY, 0);
+    wait_ring_free();
+    fork
+      begin
+        ring_drive(1'b1, request(1'b1, 0, REG_FRAME_ERRORS, data), data, '1, data, 1'b0);
+        ring_idle(1);
+        wait_ring_free();
+      end
+      begin
+        repeat (offset) @(posedge clk);
+        #(clk_period * 0.4);
+        source_pause = 1'b0;
+      end
+    join
+    wait (frames_dropped == dropped + 1);
+    clk_cycles(20);
+    access(1'b0, REG_FRAME_ERRORS, 16'h0000, data == 16'hFFFF ? data : data + 16'd1, 1'b0, '1, data, 1'b1);
+    value = last_response[15:0];
+    model_frames = value;
+  endtask
+
+  task automatic test_saturation();
+    logic [15:0] value;
+    bit counted [RACE_OFFSETS];
+    int race = -1;
+    int steps = 0;
+
+    source_pause = 1'b0;
+    start_clean();
+    access_at(3, 1'b0, REG_FRAME_ERRORS, 16'h0000, 16'h0000, 1'b0);
+
+    // 0xFFFE, then framing errors
+    write(REG_FRAME_ERRORS, 16'hFFFE);
+    framing_error();
+    read(REG_FRAME_ERRORS, 16'hFFFF);
+    framing_error();
+    read(REG_FRAME_ERRORS, 16'hFFFF);
+    framing_error();
+    add_job(SHORT);
+    wait_pages(1);
+    read_page_registers();
+    read(REG_FRAME_ERRORS, 16'hFFFF);
+
+    // Kept by ring_rst_n, cleared by rst_n, and counting again after a write
+    ring_reset_begin();
+    ring_reset_end();
+    access_at(3, 1'b0, REG_FRAME_ERRORS, 16'h0000, 16'hFFFF, 1'b0);
+    engine_reset_begin();
+    engine_reset_end();
+    access_at(3, 1'b0, REG_FRAME_ERRORS, 16'h0000, 16'h0000, 1'b0);
+    write(REG_FRAME_ERRORS, 16'hFFFF);
+    framing_error();
+    read(REG_FRAME_ERRORS, 16'hFFFF);
+    write(REG_FRAME_ERRORS, 16'h0000);
+    framing_error();
+    read(REG_FRAME_ERRORS, 16'h0001);
+
+    // The counting cycle, found from the ports: a count after the write's execute cycle or in it
+    // leaves the written value plus one, and an earlier one the written value, so the first
+    // offset that counts is the race.
+    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
+      write_against_count(offset, 16'h1000 + 16'(offset << 4), value);
+      counted[offset] = value == 16'h1000 + 16'(offset << 4) + 16'd1;
+      if (offset > 0 && counted[offset] != counted[offset - 1]) steps++;
+      if (counted[offset] && race < 0) race = offset;
+    end
+    if (steps != 1 || counted[0] || !counted[RACE_OFFSETS - 1])
+      fail($sformatf("bench: the writes against the count do not change over once (%0d changes)", steps));
+    note($sformatf("write and count meet at offset %0d", race));
+
+    // Writes of 0xFFFE and 0xFFFF in the counting cycle, and of 0xFFFF one cycle before and after
+    if (race > 0) begin
+      write_against_count(race, 16'hFFFE, value);
+      if (value !== 16'hFFFF)
+        fail($sformatf("FRAME_ERRORS %04h after 0xFFFE written in the counting cycle, expected ffff", value));
+      write_against_count(race, 16'hFFFF, value);
+      if (value !== 16'hFFFF)
+        fail($sformatf("FRAME_ERRORS %04h after 0xFFFF written in the counting cycle, expected ffff", value));
+      write_against_count(race + 1, 16'hFFFF, value);
+      if (value !== 16'hFFFF)
+        fail($sformatf("FRAME_ERRORS %04h after 0xFFFF written a cycle before the count, expected ffff", value));
+      write_against_count(race - 1, 16'hFFFF, value);
+      if (value !== 16'hFFFF)
+        fail($sformatf("FRAME_ERRORS %04h after 0xFFFF written a cycle after the count, expected ffff", value));
+    end
+    read(REG_FRAME_ERRORS, model_frames);
+  endtask
+
   initial begin : watchdog
     #1;
     #(time_limit_us * 1000.0 - 1.0);
@@ -1619,6 +1727,7 @@
       "control": time_limit_us = 300.0;
       "control_resets": time_limit_us = 300.0;
       "revision": time_limit_us = 200.0;
+      "saturation": time_limit_us = 200.0;
       default: begin
         fail({"unknown test ", test_name});
         end_run();
@@ -1634,6 +1743,7 @@
       "control": test_control();
       "control_resets": test_control_resets();
       "revision": test_revision();
+      "saturation": test_saturation();
       default: ;
     endcase
     clk_cycles(50);
