diff --git a/rtl/uic_pkg.sv b/rtl/uic_pkg.sv
index 03d9d57..07695b4 100644
--- a/rtl/uic_pkg.sv
+++ b/rtl/uic_pkg.sv
@@ -32,7 +32,7 @@ package uic_pkg;
   localparam logic [5:0] RING_NODE_ID = 6'h01;
 
   // TAP
-  localparam logic [31:0] IDCODE = 32'h1055_4943;
+  localparam logic [31:0] IDCODE = 32'h2055_4943;
 
   // memory index for BIST status
   localparam int MEMORY_COUNT   = 9;
diff --git a/rtl/uic_regs.sv b/rtl/uic_regs.sv
index ac6a415..7b20812 100644
--- a/rtl/uic_regs.sv
+++ b/rtl/uic_regs.sv
@@ -35,6 +35,7 @@ module uic_regs
   output logic [3:0]  trim_max,
   output logic [15:0] trim_hi,
   output logic [15:0] trim_lo,
+  output logic        trim_hold,
   output logic        refresh_max_clear,
 
   // detector status
@@ -148,6 +149,7 @@ module uic_regs
           read_only        = 1'b0;
           read_value[0]    = det_enable;
           read_value[1]    = pred_cfg[4];
+          read_value[2]    = trim_hold;
           read_value[7:4]  = pred_cfg[3:0];
           read_value[11:8] = dc_shift;
         end
@@ -262,6 +264,7 @@ module uic_regs
       trim_max          <= RESET_TRIM_MAX;
       trim_hi           <= RESET_TRIM_HI;
       trim_lo           <= RESET_TRIM_LO;
+      trim_hold         <= 1'b0;
       refresh_max_clear <= 1'b0;
     end else begin
       refresh_max_clear <= 1'b0;
@@ -271,6 +274,7 @@ module uic_regs
           ADDR_CTRL: begin
             det_enable <= reg_wdata[0];
             pred_cfg   <= {reg_wdata[1], reg_wdata[7:4]};
+            trim_hold  <= reg_wdata[2];
             dc_shift   <= reg_wdata[11:8];
           end
 
diff --git a/rtl/uic_top.sv b/rtl/uic_top.sv
index e6ade99..05c2228 100644
--- a/rtl/uic_top.sv
+++ b/rtl/uic_top.sv
@@ -284,6 +284,7 @@ module uic_top
   logic [3:0]  trim_max;
   logic [15:0] trim_hi;
   logic [15:0] trim_lo;
+  logic        trim_hold;
   logic        refresh_max_clear;
 
   logic                                       engine_busy;
@@ -345,6 +346,7 @@ module uic_top
     .trim_max          (trim_max),
     .trim_hi           (trim_hi),
     .trim_lo           (trim_lo),
+    .trim_hold         (trim_hold),
     .refresh_max_clear (refresh_max_clear),
     .engine_busy       (engine_busy),
     .port_valid        (port_valid),
@@ -608,6 +610,7 @@ module uic_top
     .trim_max  (trim_max),
     .trim_hi   (trim_hi),
     .trim_lo   (trim_lo),
+    .trim_hold (trim_hold),
     .fb_data   (fb_data),
     .fb_valid  (fb_valid),
     .port_step (port_step)
diff --git a/rtl/uic_trim.sv b/rtl/uic_trim.sv
index ea706ba..9e56640 100644
--- a/rtl/uic_trim.sv
+++ b/rtl/uic_trim.sv
@@ -12,6 +12,7 @@ module uic_trim (
   input  logic [3:0]      trim_max,
   input  logic [15:0]     trim_hi,
   input  logic [15:0]     trim_lo,
+  input  logic            trim_hold,
 
   // decision-error feedback
   input  logic [15:0]     fb_data,
@@ -76,8 +77,11 @@ module uic_trim (
   logic             mean_valid;
   logic [1:0]       mean_port;
   logic [14:0]      mean;
+  logic             square_take;
 
-  assign sum_next = error_sum[square_port] + 23'(square);
+  // A word taken during the hold enters no window
+  assign square_take = square_valid && !trim_hold;
+  assign sum_next    = error_sum[square_port] + 23'(square);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -89,7 +93,7 @@ module uic_trim (
     end else begin
       mean_valid <= 1'b0;
 
-      if (square_valid) begin
+      if (square_take) begin
         word_count[square_port] <= word_count[square_port] + 8'd1;
         if (word_count[square_port] == 8'hff) begin
           error_sum[square_port] <= '0;
