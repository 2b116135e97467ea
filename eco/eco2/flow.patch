--- a/flow/uic_top/cts.tcl
+++ b/flow/uic_top/cts.tcl
@@ -95,6 +95,50 @@
 }
 
 # -----------------------------------------------------------------------------
+# Lane gate inputs
+# -----------------------------------------------------------------------------
+# The tree builder's latency balancing pads the top's gated branches with
+# chains of delay buffers, and it may hang a lane gate below such a chain or
+# pad the gate's input with a chain of its own. In run T18a lane 3's gate sat
+# 51 delay buffers below the root (5.1 ns), and its outputs were 2.09 ns late
+# at sign-off. The lanes' clocks are set against the top's mean by the ECO,
+# which can only add delay, so each lane gate's clock input moves up to the
+# tree net ahead of every delay buffer above it, and buffers left without a
+# load are removed.
+foreach inst [$block getInsts] {
+  if {![regexp {^u_clkctl/u_lane_gate_[0-9]/u_cell$} [$inst getName]]} {
+    continue
+  }
+  set clock_pin [$inst findITerm CLK]
+  set old_net   [$clock_pin getNet]
+  set net       $old_net
+  set passed    0
+  while 1 {
+    set driver [net_driver $net]
+    if {$driver eq "" || ![string match *delaybuf_* [[$driver getInst] getName]]} {
+      break
+    }
+    set net [[[$driver getInst] findITerm A] getNet]
+    incr passed
+  }
+  set removed 0
+  if {$net ne $old_net} {
+    $clock_pin disconnect
+    $clock_pin connect $net
+    set stale $old_net
+    while {$stale ne $net && [llength [net_loads $stale]] == 0} {
+      set buffer [[net_driver $stale] getInst]
+      set next   [[$buffer findITerm A] getNet]
+      odb::dbInst_destroy $buffer
+      odb::dbNet_destroy $stale
+      set stale $next
+      incr removed
+    }
+  }
+  puts "lane gate [$inst getName]: moved above $passed delay buffers to [$net getName], $removed removed"
+}
+
+# -----------------------------------------------------------------------------
 # Ring domain test clock
 # -----------------------------------------------------------------------------
 # In the test modes the ring registers take group 2's clock through the ring
