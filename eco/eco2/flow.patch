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
--- a/flow/uic_top/gate_drivers.tcl
+++ b/flow/uic_top/gate_drivers.tcl
@@ -56,17 +56,44 @@
   }
   set driven [new_buffer $block $gate_cell "gate_driver_$lane" $gate_x $gate_y $net]
   incr gate_buffers
+
+  # The lane's clock pin is served first. Any other load, scan_clk_out's
+  # port buffer on lane 3's gate, starts from the lane's pin, so that the
+  # forwarded clock never leaves ahead of the lane's own. In run T18b the
+  # gate stood at the north edge, scan_clk_out left 0.40 ns before lane 3's
+  # clock, and shift hold from scan_in into lane 3 failed by 0.44 ns at fast.
+  set ::gate_lane $lane
+  set loads [lsort -command {apply {{a b} {
+    expr {([[[lindex $b 0] getInst] getName] eq "u_lane$::gate_lane") - \
+          ([[[lindex $a 0] getInst] getName] eq "u_lane$::gate_lane")}
+  }}} $loads]
+  set start_net $driven
+  set start_x   $gate_x
+  set start_y   $gate_y
   foreach load $loads {
     lassign $load iterm distance x y
-    set feed  $driven
+    set feed     $driven
+    set origin_x $gate_x
+    set origin_y $gate_y
+    if {[[$iterm getInst] getName] ne "u_lane$lane"} {
+      set feed     $start_net
+      set origin_x $start_x
+      set origin_y $start_y
+      set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
+    }
     set count [expr {int($distance / $repeat)}]
     for {set stage 1} {$stage <= $count} {incr stage} {
       set fraction [expr {double($stage) / ($count + 1)}]
       set feed [new_buffer $block $gate_cell "gate_repeater_${lane}_[incr repeaters]" \
-        [expr {round($gate_x + $fraction * ($x - $gate_x))}] [expr {round($gate_y + $fraction * ($y - $gate_y))}] $feed]
+        [expr {round($origin_x + $fraction * ($x - $origin_x))}] [expr {round($origin_y + $fraction * ($y - $origin_y))}] $feed]
     }
     $iterm disconnect
     $iterm connect $feed
+    if {[[$iterm getInst] getName] eq "u_lane$lane"} {
+      set start_net $feed
+      set start_x   $x
+      set start_y   $y
+    }
   }
 }
 puts "gate drivers: $gate_buffers buffers beside lane clock gates, $repeaters repeaters"
