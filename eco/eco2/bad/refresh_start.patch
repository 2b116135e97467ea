--- a/rtl/uic_fft.sv
+++ b/rtl/uic_fft.sv
@@ -714,13 +714,11 @@
     end
   end
 
-  // The first refresh after det_enable rises runs from the start of its
-  // block load, so the count restarts until that load has its grant.
+  // The count restarts only while the engine is idle
   logic refresh_start;
   logic first_load;
 
-  assign refresh_start = (run && compute_state == COMPUTE_IDLE) ||
-                         (first_load && load_state != LOAD_READ);
+  assign refresh_start = run && compute_state == COMPUTE_IDLE;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
