--- a/rtl/uic_fft.sv
+++ b/rtl/uic_fft.sv
@@ -600,40 +600,49 @@
   // ---------------------------------------------------------------------------
   // Working bank ports
   // ---------------------------------------------------------------------------
+  // Only the memory enables take the core reset. A reset that meets the
+  // macro's clock edge then leaves address, data and write enable steady, so
+  // the access is made whole or not at all.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      wb_men  <= '0;
-      wb_wen  <= '0;
-      wb_ren  <= '0;
-      wb_addr <= '0;
-      wb_din  <= '0;
+      wb_men <= '0;
     end else begin
       for (int bank = 0; bank < 2; bank++) begin
         wb_men[bank] <= 1'b0;
-        wb_wen[bank] <= 1'b0;
-        wb_ren[bank] <= 1'b0;
 
         if (!run) begin
           wb_men[bank] <= 1'b0;
         end else if (issue.valid && issue_bank == bank[0]) begin
-          wb_men[bank]  <= 1'b1;
-          wb_ren[bank]  <= 1'b1;
-          wb_addr[bank] <= issue_address;
+          wb_men[bank] <= 1'b1;
         end else if ((write_lower || write_upper) && write_bank == bank[0]) begin
-          wb_men[bank]  <= 1'b1;
-          wb_wen[bank]  <= 1'b1;
-          wb_addr[bank] <= write_address;
-          wb_din[bank]  <= write_word;
+          wb_men[bank] <= 1'b1;
         end else if (capture_valid && bank == 0) begin
-          wb_men[bank]  <= 1'b1;
-          wb_wen[bank]  <= 1'b1;
-          wb_addr[bank] <= bit_reverse(load_returned);
-          wb_din[bank]  <= load_word;
+          wb_men[bank] <= 1'b1;
         end
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    for (int bank = 0; bank < 2; bank++) begin
+      wb_wen[bank] <= 1'b0;
+      wb_ren[bank] <= 1'b0;
+
+      if (run && issue.valid && issue_bank == bank[0]) begin
+        wb_ren[bank]  <= 1'b1;
+        wb_addr[bank] <= issue_address;
+      end else if (run && (write_lower || write_upper) && write_bank == bank[0]) begin
+        wb_wen[bank]  <= 1'b1;
+        wb_addr[bank] <= write_address;
+        wb_din[bank]  <= write_word;
+      end else if (run && capture_valid && bank == 0) begin
+        wb_wen[bank]  <= 1'b1;
+        wb_addr[bank] <= bit_reverse(load_returned);
+        wb_din[bank]  <= load_word;
+      end
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Twiddle table port and host window
   // ---------------------------------------------------------------------------
@@ -649,31 +658,19 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tw_men        <= 1'b0;
-      tw_wen        <= 1'b0;
-      tw_ren        <= 1'b0;
-      tw_addr       <= '0;
-      tw_din        <= '0;
       host_active   <= 1'b0;
       host_pipe     <= '0;
       tw_host_ack   <= 1'b0;
       tw_host_rdata <= '0;
     end else begin
       tw_men      <= 1'b0;
-      tw_wen      <= 1'b0;
-      tw_ren      <= 1'b0;
       tw_host_ack <= 1'b0;
       host_pipe   <= {host_pipe[1:0], host_go};
 
       if (engine_twiddle) begin
-        tw_men  <= 1'b1;
-        tw_ren  <= 1'b1;
-        tw_addr <= issue.split ? issue.index : issue_twiddle[7:0];
+        tw_men <= 1'b1;
       end else if (host_go) begin
         tw_men      <= 1'b1;
-        tw_wen      <= host_we;
-        tw_ren      <= ~host_we;
-        tw_addr     <= host_addr[7:0];
-        tw_din      <= host_wdata;
         host_active <= 1'b1;
       end
 
@@ -685,6 +682,22 @@
     end
   end
 
+  // twiddle address, data and write enable, kept over a core reset
+  always_ff @(posedge clk) begin
+    tw_wen <= 1'b0;
+    tw_ren <= 1'b0;
+
+    if (engine_twiddle) begin
+      tw_ren  <= 1'b1;
+      tw_addr <= issue.split ? issue.index : issue_twiddle[7:0];
+    end else if (host_go) begin
+      tw_wen  <= host_we;
+      tw_ren  <= ~host_we;
+      tw_addr <= host_addr[7:0];
+      tw_din  <= host_wdata;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Refresh measurement
   // ---------------------------------------------------------------------------
@@ -701,13 +714,31 @@
     end
   end
 
+  // The first refresh after det_enable rises runs from the start of its
+  // block load, so the count restarts until that load has its grant.
+  logic refresh_start;
+  logic first_load;
+
+  assign refresh_start = (run && compute_state == COMPUTE_IDLE) ||
+                         (first_load && load_state != LOAD_READ);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_load <= 1'b0;
+    end else if (run && compute_state == COMPUTE_IDLE) begin
+      first_load <= 1'b1;
+    end else if (load_state == LOAD_READ) begin
+      first_load <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       refresh_clock <= '0;
       refresh_max   <= '0;
       refresh_cnt   <= '0;
     end else begin
-      if (run && compute_state == COMPUTE_IDLE) begin
+      if (refresh_start) begin
         refresh_clock <= '0;
       end else if (refresh_done) begin
         refresh_clock <= 32'd1;
--- a/rtl/uic_mbist.sv
+++ b/rtl/uic_mbist.sv
@@ -317,7 +317,6 @@
       bist_clear_enable <= 1'b0;
       bist_running      <= 1'b0;
       bist_done         <= 1'b0;
-      bist_fail         <= '0;
     end else begin
       bist_clear_enable <= 1'b0;
 
@@ -325,13 +324,22 @@
         bist_clear_enable <= 1'b1;
         bist_running      <= 1'b1;
         bist_done         <= 1'b0;
-        bist_fail         <= '0;
       end else if (state == STATE_RELEASE) begin
         bist_running <= 1'b0;
         bist_done    <= 1'b1;
-        bist_fail    <= fail_flags;
       end
     end
   end
 
+  // The TAP takes the flags in its own clock once it has seen bist_done, so
+  // a core reset must not clear them. STATUS and the TAP show them only
+  // while done is set.
+  always_ff @(posedge clk) begin
+    if (state == STATE_IDLE && start) begin
+      bist_fail <= '0;
+    end else if (state == STATE_RELEASE) begin
+      bist_fail <= fail_flags;
+    end
+  end
+
 endmodule
--- a/rtl/uic_power.sv
+++ b/rtl/uic_power.sv
@@ -195,13 +195,10 @@
                          ~(read_request & (bin_index[8] == host_bank)) &
                          ~(write_request & (slot_update.index[8] == host_bank));
 
+  // Only the memory enables take the core reset, as in the FFT's banks
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pb_men      <= '0;
-      pb_wen      <= '0;
-      pb_ren      <= '0;
-      pb_addr     <= '0;
-      pb_din      <= '0;
       host_active <= 1'b0;
       host_pipe   <= '0;
       power_ack   <= 1'b0;
@@ -212,22 +209,13 @@
 
       for (int bank = 0; bank < 2; bank++) begin
         pb_men[bank] <= 1'b0;
-        pb_wen[bank] <= 1'b0;
-        pb_ren[bank] <= 1'b0;
 
         if (write_request && slot_update.index[8] == bank[0]) begin
-          pb_men[bank]  <= 1'b1;
-          pb_wen[bank]  <= 1'b1;
-          pb_addr[bank] <= {slot_update.port, slot_update.index[7:0]};
-          pb_din[bank]  <= average_next;
+          pb_men[bank] <= 1'b1;
         end else if (read_request && bin_index[8] == bank[0]) begin
-          pb_men[bank]  <= 1'b1;
-          pb_ren[bank]  <= 1'b1;
-          pb_addr[bank] <= {bin_port, bin_index[7:0]};
+          pb_men[bank] <= 1'b1;
         end else if (host_go && host_bank == bank[0]) begin
-          pb_men[bank]  <= 1'b1;
-          pb_ren[bank]  <= 1'b1;
-          pb_addr[bank] <= {host_addr[10:9], host_addr[7:0]};
+          pb_men[bank] <= 1'b1;
         end
       end
 
@@ -242,6 +230,25 @@
       end
     end
   end
+
+  always_ff @(posedge clk) begin
+    for (int bank = 0; bank < 2; bank++) begin
+      pb_wen[bank] <= 1'b0;
+      pb_ren[bank] <= 1'b0;
+
+      if (write_request && slot_update.index[8] == bank[0]) begin
+        pb_wen[bank]  <= 1'b1;
+        pb_addr[bank] <= {slot_update.port, slot_update.index[7:0]};
+        pb_din[bank]  <= average_next;
+      end else if (read_request && bin_index[8] == bank[0]) begin
+        pb_ren[bank]  <= 1'b1;
+        pb_addr[bank] <= {bin_port, bin_index[7:0]};
+      end else if (host_go && host_bank == bank[0]) begin
+        pb_ren[bank]  <= 1'b1;
+        pb_addr[bank] <= {host_addr[10:9], host_addr[7:0]};
+      end
+    end
+  end
 
   assign host_ack   = power_ack | tw_host_ack;
   assign host_rdata = power_ack ? power_rdata : tw_host_rdata;
--- a/rtl/uic_regs.sv
+++ b/rtl/uic_regs.sv
@@ -158,7 +158,7 @@
           read_value[0]   = engine_busy;
           read_value[1]   = bist_running;
           read_value[2]   = bist_done;
-          read_value[3]   = |bist_fail;
+          read_value[3]   = bist_done & (|bist_fail);
           read_value[7:4] = port_valid;
         end
 
--- a/rtl/uic_ring_node.sv
+++ b/rtl/uic_ring_node.sv
@@ -168,13 +168,10 @@
     end
   end
 
-  // request fields, written only while the node is idle
-  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
-    if (!ring_rst_n) begin
-      req_write <= 1'b0;
-      req_addr  <= 16'd0;
-      req_data  <= 32'd0;
-    end else if (rx_active && rx_mode == RX_HEADER && !node_busy) begin
+  // Request fields, written only while the node is idle. The core copies
+  // them in its own clock, so a ring reset must not clear them.
+  always_ff @(posedge ring_clk) begin
+    if (rx_active && rx_mode == RX_HEADER && !node_busy) begin
       req_write <= !ring_rx_data[6];
     end else if (rx_active && rx_mode == RX_CONSUME) begin
       {req_addr, req_data} <= {req_addr[7:0], req_data, ring_rx_data};
@@ -301,8 +298,7 @@
   );
 
   // The request fields are copied once req_seen is high, by which time the
-  // ring side has held them for at least two core clocks. core_err resets to
-  // 1 so that a result taken by the ring side while rst_n falls is an error.
+  // ring side has held them for at least two core clocks.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       core_state <= CORE_IDLE;
@@ -312,8 +308,6 @@
       reg_we     <= 1'b0;
       reg_addr   <= 16'd0;
       reg_wdata  <= 32'd0;
-      core_rdata <= 32'd0;
-      core_err   <= 1'b1;
     end else begin
       reg_req <= 1'b0;
 
@@ -338,9 +332,6 @@
           end
 
           if (reg_ack) begin
-            core_rdata <= reg_rdata;
-            core_err   <= reg_err;
-
             if (req_seen && !abandoned) begin
               core_state <= CORE_DONE;
               ack_level  <= 1'b1;
@@ -364,4 +355,14 @@
     end
   end
 
+  // The ring side takes the answer two ring clocks after ack_level rises, so
+  // a core reset must not clear it. A reset before then is an error through
+  // core_down.
+  always_ff @(posedge clk) begin
+    if (core_state == CORE_BUSY && reg_ack) begin
+      core_rdata <= reg_rdata;
+      core_err   <= reg_err;
+    end
+  end
+
 endmodule
