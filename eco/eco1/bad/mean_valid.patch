diff --git a/rtl/uic_trim.sv b/rtl/uic_trim.sv
index 9e56640..50155ed 100644
--- a/rtl/uic_trim.sv
+++ b/rtl/uic_trim.sv
@@ -79,8 +79,8 @@ module uic_trim (
   logic [14:0]      mean;
   logic             square_take;
 
-  // A word taken during the hold enters no window
-  assign square_take = square_valid && !trim_hold;
+  // The hold drops the mean of a window completed during it
+  assign square_take = square_valid;
   assign sum_next    = error_sum[square_port] + 23'(square);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -97,7 +97,7 @@ module uic_trim (
         word_count[square_port] <= word_count[square_port] + 8'd1;
         if (word_count[square_port] == 8'hff) begin
           error_sum[square_port] <= '0;
-          mean_valid             <= 1'b1;
+          mean_valid             <= !trim_hold;
           mean_port              <= square_port;
           mean                   <= sum_next[22:8];
         end else begin
