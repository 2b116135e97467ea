--- a/flow/uic_top/cts.tcl
+++ b/flow/uic_top/cts.tcl
@@ -95,6 +95,42 @@
 }
 
 # -----------------------------------------------------------------------------
+# Lane gate inputs
+# -----------------------------------------------------------------------------
+# The tree builder's latency balancing can pad a lane gate's clock input with
+# a chain of delay buffers of the gate's own, 33 of them (3.3 ns) on lane 3's
+# gate in run T18a, which made lane 3's outputs 2.09 ns late at sign-off. The
+# lanes' clocks are set against the top's mean by the ECO, so each such chain
+# is taken out and the gate's input goes back to the chain's start.
+foreach inst [$block getInsts] {
+  set name [$inst getName]
+  if {![regexp {^(u_clkctl/u_lane_gate_[0-9])/u_cell$} $name -> gate_scope]} {
+    continue
+  }
+  set clock_pin [$inst findITerm CLK]
+  set net       [$clock_pin getNet]
+  set removed   0
+  while 1 {
+    set driver [net_driver $net]
+    if {$driver eq "" || [llength [net_loads $net]] != 1} {
+      break
+    }
+    set buffer [$driver getInst]
+    if {![string match "$gate_scope/delaybuf_*" [$buffer getName]]} {
+      break
+    }
+    set input [[$buffer findITerm A] getNet]
+    $clock_pin disconnect
+    odb::dbInst_destroy $buffer
+    odb::dbNet_destroy $net
+    $clock_pin connect $input
+    set net $input
+    incr removed
+  }
+  puts "lane gate $name: $removed delay buffers taken out of its clock input"
+}
+
+# -----------------------------------------------------------------------------
 # Ring domain test clock
 # -----------------------------------------------------------------------------
 # In the test modes the ring registers take group 2's clock through the ring
