diff --git a/tb/uic_tb.sv b/tb/uic_tb.sv
index f664780..1637ebe 100644
--- a/tb/uic_tb.sv
+++ b/tb/uic_tb.sv
@@ -10,6 +10,7 @@ module uic_tb;
   localparam int  REFRESH_LIMIT  = 6000;
   localparam int  POLL_CLOCKS    = 400;
   localparam int  TRIM_WINDOWS   = 3;
+  localparam int  HOLD_VALUES    = 8192;
   localparam real SUPPRESSION_DB = 30.0;
   localparam real CHANNEL_DB     = 0.5;
   localparam real MODEL_DB       = 40.0;
@@ -150,6 +151,16 @@ module uic_tb;
   bit            feedback_on;
   int            feedback_words;
 
+  // Feedback segments of the trim hold, driven from hold_words[hold_next]
+  // up to hold_end
+  logic [31:0]   hold_words   [HOLD_VALUES];
+  int            hold_next;
+  int            hold_end;
+
+  // The patched copy of a release keeps its own expected results, which the
+  // sign-off reads from the project's root.
+  string         cases = "tests/cases";
+
   // bit-exact comparison
   logic [23:0]   expected_cln [PORTS * CLN_PAIRS];
   bit            compare_on;
@@ -481,6 +492,12 @@ module uic_tb;
     int span;
     int error;
 
+    if (hold_next < hold_end) begin
+      fb_valid = 1'b1;
+      fb_data  = 16'(hold_words[hold_next]);
+      hold_next++;
+      return;
+    end
     if (!feedback_on || feedback_words == PORTS * 256 * TRIM_WINDOWS) begin
       fb_valid = 1'b0;
       fb_data  = '0;
@@ -626,7 +643,7 @@ module uic_tb;
     write_register(REG_TRIM_LO, 32'hFFFF_3C5A);
     expect_register(REG_TRIM_LO, 32'h0000_3C5A, "unused bits read as 0, section 8");
     write_register(REG_CTRL, 32'hFFFF_F05E);
-    expect_register(REG_CTRL, 32'h0000_0052, "unused bits read as 0, section 8");
+    expect_register(REG_CTRL, 32'h0000_0056, "unused bits read as 0, trim_hold set, section 8");
     write_register(REG_CTRL, 32'h0000_05A2);
     write_register(REG_TRIM_HI, 32'h0000_A55A);
     expect_register(REG_THRESHOLD, 32'hC3A5_5A3C, "second readback");
@@ -698,7 +715,7 @@ module uic_tb;
   task automatic load_expected_assign();
     string name;
 
-    name = {"tests/cases/", test_name, "_assign.hex"};
+    name = {cases, "/", test_name, "_assign.hex"};
     require_file(name);
     $readmemh(name, expected_assign);
     load_suppression();
@@ -707,7 +724,7 @@ module uic_tb;
   task automatic load_expected_power(input bit [PORTS-1:0] ports);
     string name;
 
-    name = {"tests/cases/", test_name, "_power.hex"};
+    name = {cases, "/", test_name, "_power.hex"};
     require_file(name);
     $readmemh(name, expected_power);
     for (int p = 0; p < PORTS; p++)
@@ -722,10 +739,10 @@ module uic_tb;
       two_streams[p] = 1'b0;
       if (compare_pairs[p] == 0)
         continue;
-      name = $sformatf("tests/cases/%s_cln_p%0d.hex", prefix, p);
+      name = $sformatf("%s/%s_cln_p%0d.hex", cases, prefix, p);
       require_file(name);
       $readmemh(name, expected_cln, p * CLN_PAIRS, p * CLN_PAIRS + compare_pairs[p] - 1);
-      name = $sformatf("tests/cases/%s_cln_p%0d_odd.hex", prefix, p);
+      name = $sformatf("%s/%s_cln_p%0d_odd.hex", cases, prefix, p);
       if (file_exists(name)) begin
         $readmemh(name, expected_odd, p * CLN_PAIRS, p * CLN_PAIRS + compare_pairs[p] - 1);
         two_streams[p] = 1'b1;
@@ -737,8 +754,8 @@ module uic_tb;
   task automatic check_twiddle_file();
     logic [31:0] table_words [256];
 
-    require_file("tests/cases/twiddle.hex");
-    $readmemh("tests/cases/twiddle.hex", table_words);
+    require_file({cases, "/twiddle.hex"});
+    $readmemh({cases, "/twiddle.hex"}, table_words);
     for (int k = 0; k < 256; k++)
       if (table_words[k] !== twiddle(k)) begin
         fail($sformatf("TW[%0d] 0x%08h differs from the model table 0x%08h", k, twiddle(k), table_words[k]));
@@ -836,7 +853,7 @@ module uic_tb;
     real   level_out;
     real   level_db;
 
-    name = "tests/cases/suppression.txt";
+    name = {cases, "/suppression.txt"};
     require_file(name);
     fd    = $fopen(name, "r");
     count = 0;
@@ -1398,7 +1415,9 @@ module uic_tb;
         expect_register(REG_ASSIGN + 16'(4 * p + c), 32'h0, "reset value, section 11");
     end
     follow_refreshes(5);
+    write_register(REG_CTRL, scene.ctrl | CTRL_TRIM_HOLD);
     reset_in_window_write(200);
+    expect_register(REG_CTRL, CTRL_RESET, "a core reset clears trim_hold, sections 8 and 11");
   endtask
 
   // The core reset falls just after the last byte of a TWIDDLE write, while
@@ -1476,10 +1495,13 @@ module uic_tb;
     request_behind_window(16'h00B4, 91);
 
     // a write whose header meets the second ring edge after the release
+    write_register(REG_CTRL, scene.ctrl | CTRL_TRIM_HOLD);
     ring.pulse_reset(3);
     ring.send({CMD_WRITE, NODE, REG_THRESHOLD, 32'h0000_4321});
     ring.expect_silence(40, "answer to a frame that started before the node left reset (section 7.3)");
     expect_register(REG_THRESHOLD, scene.threshold, "a frame that starts before the release is ignored, section 7.3");
+    expect_register(REG_CTRL, scene.ctrl | CTRL_TRIM_HOLD, "a ring reset leaves trim_hold, section 7.3");
+    write_register(REG_CTRL, scene.ctrl);
     busy_output_frames();
     ring_reset_in_access(77);
     check_cancellation(0, "after the ring reset", 1'b1);
@@ -1705,6 +1727,7 @@ module uic_tb;
     write_settings();
     load_twiddles();
     start_detection();
+    write_register(REG_CTRL, scene.ctrl | CTRL_TRIM_HOLD);
     clocks(2000);
 
     // start through MBIST_CTRL, poll MBIST_STAT
@@ -1739,6 +1762,9 @@ module uic_tb;
     read_register(REG_CTRL, value);
     if (value[0] !== 1'b0)
       fail($sformatf("CTRL 0x%08h after BIST, det_enable must be 0 (section 10)", value));
+    if (value !== ((scene.ctrl & ~CTRL_DET_ENABLE) | CTRL_TRIM_HOLD))
+      fail($sformatf("CTRL 0x%08h after BIST, the start leaves every field but det_enable, trim_hold set (sections 8, 10)",
+                     value));
     read_register(REG_STATUS, value);
     if (value[3:1] !== {expected_fail != '0, 2'b10})
       fail($sformatf("STATUS 0x%08h after BIST, expected done with failure %b (section 8)", value,
@@ -1958,10 +1984,10 @@ module uic_tb;
       streamed[p]      = scene.port[p].freeze > 0;
     end
     load_expected_cln(name);
-    load_frozen_power({"tests/cases/", name, "_power.hex"}, words);
+    load_frozen_power({cases, "/", name, "_power.hex"}, words);
     for (int i = 0; i < 16; i++)
       assigned[i] = '0;
-    file = {"tests/cases/", name, "_assign.hex"};
+    file = {cases, "/", name, "_assign.hex"};
     if (file_exists(file))
       $readmemh(file, assigned);
     clocks(8);
@@ -2004,7 +2030,7 @@ module uic_tb;
 
     restart_core("split_table");
     compare_on = 1'b0;
-    load_frozen_power("tests/cases/split_table_power.hex", words);
+    load_frozen_power({cases, "/split_table_power.hex"}, words);
     clocks(8);
     for (int p = 0; p < PORTS; p++)
       pair_limit[p] = scene.port[p].freeze;
@@ -2043,22 +2069,22 @@ module uic_tb;
     restart_core("step_change");
     for (int p = 0; p < PORTS; p++)
       compare_pairs[p] = 0;
-    require_file("tests/cases/step_change_step.hex");
+    require_file({cases, "/step_change_step.hex"});
     for (int i = 0; i < STEP_WORDS; i++)
       step_words[i] = '1;
-    $readmemh("tests/cases/step_change_step.hex", step_words);
+    $readmemh({cases, "/step_change_step.hex"}, step_words);
     step_gap    = int'(step_words[0]);
     step_shown  = int'(step_words[1]);
     step_length = int'(step_words[2]);
     if (step_length < 1 || step_length > 64 || step_shown > CLN_PAIRS || step_words[step_entry(1, 1) + step_length] === '1) begin
-      fail($sformatf("tests/cases/step_change_step.hex: %0d transient pairs, %0d history pairs", step_length, step_shown));
+      fail($sformatf("%s/step_change_step.hex: %0d transient pairs, %0d history pairs", cases, step_length, step_shown));
       finish_run();
     end
     compare_pairs[0] = step_shown;
     load_expected_cln("step_change");
     if (!two_streams[0])
-      fail("tests/cases/step_change_cln_p0_odd.hex is missing");
-    load_frozen_power("tests/cases/step_change_power.hex", words);
+      fail({cases, "/step_change_cln_p0_odd.hex is missing"});
+    load_frozen_power({cases, "/step_change_power.hex"}, words);
     step_on        = 1'b1;
     step_armed     = 1'b0;
     step_gap_done  = 1'b0;
@@ -2161,13 +2187,78 @@ module uic_tb;
     run_split_table();
   endtask
 
+  // Feedback segments of trim_hold.hex, each after its CTRL write. The
+  // feedback stays idle while CTRL is written and STEP read, so every word
+  // meets one value of trim_hold (sections 6.6 and 8). det_enable rises in
+  // one segment, so the detector starts there.
+  task automatic check_trim_hold();
+    string       name;
+    logic [31:0] control;
+    logic [31:0] next;
+    logic [31:0] count;
+    logic [31:0] value;
+    logic [15:0] steps;
+    int          segments;
+    int          position;
+    int          words;
+
+    name = {cases, "/trim_hold.hex"};
+    require_file(name);
+    for (int i = 0; i < HOLD_VALUES; i++)
+      hold_words[i] = '1;
+    $readmemh(name, hold_words);
+    write_register(REG_TRIM_CFG, hold_words[0]);
+    write_register(REG_TRIM_HI, hold_words[1]);
+    write_register(REG_TRIM_LO, hold_words[2]);
+    segments = int'(hold_words[3]);
+    position = 4;
+    control  = scene.ctrl & ~(CTRL_DET_ENABLE | CTRL_TRIM_HOLD);
+
+    for (int s = 0; s < segments; s++) begin
+      words = int'(hold_words[position + 1]);
+      if (position + words + 2 >= HOLD_VALUES || hold_words[position + words + 2] == '1) begin
+        fail($sformatf("%s ends inside segment %0d", name, s));
+        return;
+      end
+
+      next = (control & ~(CTRL_DET_ENABLE | CTRL_TRIM_HOLD)) | (hold_words[position] & (CTRL_DET_ENABLE | CTRL_TRIM_HOLD));
+      if (next[0] && !control[0]) begin
+        read_register(REG_REFRESH_CNT, count);
+        restart_follow(int'(count));
+      end
+      write_register(REG_CTRL, next);
+      expect_register(REG_CTRL, next, "readback, section 8");
+      control = next;
+
+      hold_end  = position + 2 + words;
+      hold_next = position + 2;
+      wait (hold_next == hold_end);
+      clocks(8);
+
+      steps = 16'(hold_words[hold_end]);
+      $display("trim_hold segment %0d: CTRL 0x%08h, %0d words, model steps %04h", s, control, words, steps);
+      for (int p = 0; p < PORTS; p++) begin
+        read_register(REG_STEP + 16'(p), value);
+        if (value !== 32'(steps[4 * p +: 4]))
+          fail($sformatf("port %0d step %0d after trim_hold segment %0d with CTRL 0x%08h, model %0d (sections 6.6, 8)",
+                         p, value, s, control, steps[4 * p +: 4]));
+      end
+      position = hold_end + 1;
+    end
+
+    if (control !== scene.ctrl) begin
+      fail($sformatf("%s leaves CTRL at 0x%08h, the run needs 0x%08h", name, control, scene.ctrl));
+      finish_run();
+    end
+  endtask
+
   task automatic run_wanted_channel();
     load_expected_assign();
     power_on();
     start_streams();
     write_settings();
     load_twiddles();
-    start_detection();
+    check_trim_hold();
     follow_refreshes(5);
     for (int p = 0; p < PORTS; p++) begin
       read_assignment(p);
@@ -2226,6 +2317,10 @@ module uic_tb;
     scan_in     = '0;
     feedback_on    = 1'b0;
     feedback_words = 0;
+    hold_next      = 0;
+    hold_end       = 0;
+    if (file_exists("build/eco1/src/tests/cases/twiddle.hex"))
+      cases = "build/eco1/src/tests/cases";
     compare_on  = 1'b0;
     tracking    = 1'b0;
     step_on     = 1'b0;
diff --git a/tb/uic_tb_pkg.sv b/tb/uic_tb_pkg.sv
index af4d80b..5eda972 100644
--- a/tb/uic_tb_pkg.sv
+++ b/tb/uic_tb_pkg.sv
@@ -41,6 +41,9 @@ package uic_tb_pkg;
   localparam logic [31:0] TRIM_HI_RESET   = 32'h0000_0400;
   localparam logic [31:0] TRIM_LO_RESET   = 32'h0000_0040;
 
+  localparam logic [31:0] CTRL_DET_ENABLE = 32'h0000_0001;
+  localparam logic [31:0] CTRL_TRIM_HOLD  = 32'h0000_0004;
+
   // ---------------------------------------------------------------------------
   // Ring and TAP
   // ---------------------------------------------------------------------------
@@ -54,7 +57,7 @@ package uic_tb_pkg;
   localparam logic [3:0]  IR_MBIST_STAT   = 4'b1001;
   localparam logic [3:0]  IR_BYPASS       = 4'b1111;
   localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE    = 32'h1055_4943;
+  localparam logic [31:0] IDCODE_VALUE    = 32'h2055_4943;
 
   // ---------------------------------------------------------------------------
   // Failure reporting
