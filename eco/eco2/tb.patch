--- a/tb/uic_tb.sv
+++ b/tb/uic_tb.sv
@@ -8,6 +8,7 @@
   localparam int  HISTORY        = 65536;
   localparam int  SLOTS          = 16;
   localparam int  REFRESH_LIMIT  = 6000;
+  localparam int  BLOCK_WAIT     = 5746;
   localparam int  POLL_CLOCKS    = 400;
   localparam int  TRIM_WINDOWS   = 3;
   localparam int  HOLD_VALUES    = 8192;
@@ -27,6 +28,11 @@
   localparam logic [31:0] SPLIT_TWIDDLE = 32'h7FFF_8000;
   localparam int          NO_LIMIT  = 32'h7FFF_FFFF;
 
+  // A first refresh writes its 512 words into a working bank, reads a bank
+  // 512 times in each of the nine stages and once more for the split, one
+  // access a clock (design specification, section 3), so none is shorter.
+  localparam int          REFRESH_FLOOR = 512 + 9 * 512 + 512;
+
   // Pairs without adc_valid carry full scale, which must move no estimate.
   localparam logic [23:0] IDLE_PAIR = 24'h7FF_7FF;
 
@@ -1844,6 +1850,7 @@
     follow_refreshes(5);
     run_frozen("det_frozen");
     run_block_lock();
+    check_first_refresh();
   endtask
 
   // Port 0 carries one tone whose bin changes at every block boundary, so a
@@ -1888,6 +1895,58 @@
                      block_bins[3], ended_power, block_bins[2], read_power));
   endtask
 
+  // The detector is enabled BLOCK_WAIT clocks before the first valid pair,
+  // so port 0's request waits far longer than its refresh takes. The first
+  // refresh runs from the start of its block load (section 8), which cannot
+  // come before the edge that samples the block's 512th pair (section 6.2),
+  // and it ends before REFRESH_CNT reads 1.
+  task automatic check_first_refresh();
+    logic [31:0] count;
+    logic [31:0] longest;
+    int          filled_edge;
+    int          span;
+
+    restart_core("det_first");
+    compare_on = 1'b0;
+    load_twiddles();
+    write_register(REG_CTRL, CTRL_RESET | CTRL_DET_ENABLE);
+    clocks(BLOCK_WAIT);
+
+    // one block on every port
+    for (int p = 0; p < PORTS; p++)
+      pair_limit[p] = WINDOW_PAIRS;
+    start_streams();
+    wait (pair_count[0] == WINDOW_PAIRS);
+    filled_edge = first_edge[0] + WINDOW_PAIRS - 1;
+
+    do begin
+      clocks(64);
+      read_register(REG_REFRESH_CNT, count);
+      if (edge_count - filled_edge > 2 * REFRESH_LIMIT) begin
+        fail($sformatf("REFRESH_CNT %0d %0d clocks after port 0's 512th pair, one refresh expected (section 6.1)",
+                       count, edge_count - filled_edge));
+        finish_run();
+      end
+    end while (count == 0);
+    span = edge_count - filled_edge;
+    write_register(REG_CTRL, CTRL_RESET);
+    read_register(REG_REFRESH_MAX, longest);
+    $display("first refresh: REFRESH_MAX %0d, REFRESH_CNT %0d read %0d clocks after port 0's 512th pair", longest,
+             count, span);
+
+    if (count != 1)
+      fail($sformatf("REFRESH_CNT %0d at its first change, one refresh expected (section 8)", count));
+    if (longest > span)
+      fail($sformatf("REFRESH_MAX %0d after the first refresh, over the %0d clocks from port 0's 512th pair to REFRESH_CNT 1, so it counts the wait for the block (sections 6.2, 8)",
+                     longest, span));
+    if (longest > REFRESH_LIMIT)
+      fail($sformatf("REFRESH_MAX %0d after the first refresh, a refresh takes at most %0d clocks (section 6.1)",
+                     longest, REFRESH_LIMIT));
+    if (longest < REFRESH_FLOOR)
+      fail($sformatf("REFRESH_MAX %0d after the first refresh, under the %0d clocks of its load, stages and split, so it misses part of the block load (section 8)",
+                     longest, REFRESH_FLOOR));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Frozen capture blocks
   // ---------------------------------------------------------------------------
@@ -2319,8 +2378,8 @@
     feedback_words = 0;
     hold_next      = 0;
     hold_end       = 0;
-    if (file_exists("build/eco1/src/tests/cases/twiddle.hex"))
-      cases = "build/eco1/src/tests/cases";
+    if (file_exists("build/eco2/src/tests/cases/twiddle.hex"))
+      cases = "build/eco2/src/tests/cases";
     compare_on  = 1'b0;
     tracking    = 1'b0;
     step_on     = 1'b0;
