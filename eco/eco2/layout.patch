diff -ruN a/flow/eco.tcl b/flow/eco.tcl
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -147,6 +147,13 @@
   repair_design -slew_margin $slew_margin -cap_margin 20
   repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $hold_setup_margin -verbose
 }
+
+# Steps that must see every repair's result, such as diodes beside pins
+if {[info exists ::env(ECO_LAST_STEPS)]} {
+  foreach step $::env(ECO_LAST_STEPS) {
+    source $step
+  }
+}
 report_worst_slack -max -digits 3
 report_worst_slack -min -digits 3
 
diff -ruN a/flow/uic_top/config.mk b/flow/uic_top/config.mk
--- a/flow/uic_top/config.mk
+++ b/flow/uic_top/config.mk
@@ -122,4 +122,8 @@
 # -----------------------------------------------------------------------------
 export MIN_ROUTING_LAYER = Metal2
 export MAX_ROUTING_LAYER = TopMetal1
+
+# Diodes beside the lanes' and SRAMs' pins join after the stage's repairs,
+# so that the resizer never buffers a net for their load
+export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pin_diodes_grt.tcl
 export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
diff -ruN a/flow/uic_top/pdn.tcl b/flow/uic_top/pdn.tcl
--- a/flow/uic_top/pdn.tcl
+++ b/flow/uic_top/pdn.tcl
@@ -266,6 +266,9 @@
 source flow/uic_top/pad_clearance.tcl
 clear_tap_pads $block $top_taps $top_tap_size
 
+# The strip south of the lanes keeps TM2.bR
+source flow/uic_top/tm2_spacing.tcl
+
 # A second pass of the grid generator adds the vias where the trunks meet
 # TopMetal2.
 pdngen -reset
diff -ruN a/flow/uic_top/pin_diode_drivers.tcl b/flow/uic_top/pin_diode_drivers.tcl
--- a/flow/uic_top/pin_diode_drivers.tcl
+++ b/flow/uic_top/pin_diode_drivers.tcl
@@ -0,0 +1,38 @@
+# -----------------------------------------------------------------------------
+# pin_diode_drivers.tcl : drivers of nets whose diodes sat out the repair
+# -----------------------------------------------------------------------------
+# The ECO's repair sizes a net of more than eight loads without its diodes
+# (pin_diodes_detach.tcl). A leaf of eight SRAM BIST data pins then kept its
+# sg13g2_buf_1, and with the eight diodes back its pins reached 0.652 ns of
+# slew at sign-off against the SRAM's 0.595 ns (run T19, first ECO). Such a
+# net's single-strength buffer becomes a double-strength one.
+set block    [ord::get_db_block]
+set upsized  0
+set kept     {}
+foreach net [$block getNets] {
+  set loads  0
+  set diodes 0
+  set driver ""
+  foreach iterm [$net getITerms] {
+    if {[$iterm isOutputSignal]} {
+      set driver $iterm
+    } elseif {[$iterm isInputSignal]} {
+      incr loads
+      if {[string match pin_diode_* [[$iterm getInst] getName]]} {
+        incr diodes
+      }
+    }
+  }
+  if {$diodes == 0 || $loads <= 8 || $driver eq ""} {
+    continue
+  }
+  set inst [$driver getInst]
+  set cell [[$inst getMaster] getName]
+  if {$cell eq "sg13g2_buf_1"} {
+    replace_cell [$inst getName] sg13g2_buf_2
+    incr upsized
+  } else {
+    lappend kept $cell
+  }
+}
+puts "pin diode drivers: $upsized buffers doubled, [llength $kept] nets kept their drivers ([lsort -unique $kept])"
diff -ruN a/flow/uic_top/pin_diodes.tcl b/flow/uic_top/pin_diodes.tcl
--- a/flow/uic_top/pin_diodes.tcl
+++ b/flow/uic_top/pin_diodes.tcl
@@ -0,0 +1,198 @@
+# -----------------------------------------------------------------------------
+# pin_diodes.tcl : diodes beside the lanes' and SRAMs' pins
+# -----------------------------------------------------------------------------
+# The lane's abstract and the SRAMs' LEFs show the router neither the gates
+# behind their input pins nor the metal inside them, so check_antennas passes
+# nets whose wire, counted with the metal inside the block, is far over the
+# ratio at a gate in the block. A driver's or diode's diffusion protects a
+# gate only from the layers that join it, so each such gate gets a diode of
+# its own beside the pin: every lane and SRAM input that no tie cell drives,
+# and every top gate that a lane output drives. A diode is named after its
+# pin, in letters, digits and underscores alone, since the SPEF reader took
+# a name with escaped brackets for a syntax error, so that a later pass finds
+# it again.
+#
+# Sourced with ::pin_diode_step set to "attach" (the default) or "detach".
+# The resizer counts a diode as a load, and repair_design would buffer a
+# leaf net of eight SRAM pins for fanout once their diodes join it. The ECO
+# therefore takes the diodes off every net of more than eight loads ahead of
+# its repair, and puts them back beside their pins after it.
+if {![info exists ::pin_diode_step]} {
+  set ::pin_diode_step attach
+}
+set block [ord::get_db_block]
+set dbu   [$block getDbUnitsPerMicron]
+set diode [[ord::get_db] findMaster sg13g2_antennanp]
+set reach [expr {round(1.0 * $dbu)}]
+
+# -----------------------------------------------------------------------------
+# Detach
+# -----------------------------------------------------------------------------
+if {$::pin_diode_step eq "detach"} {
+  set count 0
+  foreach inst [$block getInsts] {
+    if {![string match pin_diode_* [$inst getName]]} {
+      continue
+    }
+    set input [$inst findITerm A]
+    set net   [$input getNet]
+    if {$net eq "NULL"} {
+      continue
+    }
+    set loads 0
+    foreach iterm [$net getITerms] {
+      if {[$iterm isInputSignal]} {
+        incr loads
+      }
+    }
+    if {$loads > 8} {
+      set ::pin_diode_detached([$inst getName]) [$net getName]
+      $input disconnect
+      incr count
+    }
+  }
+  puts "pin diodes: $count taken off nets of more than eight loads for the repair"
+  unset ::pin_diode_step
+  return
+}
+
+# -----------------------------------------------------------------------------
+# Pins that want a diode
+# -----------------------------------------------------------------------------
+# Each target is the pin, the diode's name and the spot for it: just outside
+# the block's edge nearest the pin, or to the west of a gate. Legalization
+# put a diode up to 29 um from its spot beside the lanes' west edges, where
+# the port buffers stand, so one within 50 um of its spot stays.
+source flow/uic_top/macro_front.tcl
+
+set targets {}
+foreach inst [$block getInsts] {
+  set master [[$inst getMaster] getName]
+  if {$master ne "uic_lane" && ![string match RM_IHPSG13_* $master]} {
+    continue
+  }
+  set box [$inst getBBox]
+  foreach iterm [$inst getITerms] {
+    set net [$iterm getNet]
+    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
+      continue
+    }
+    set io [[$iterm getMTerm] getIoType]
+    if {$io eq "INPUT"} {
+      set tied 0
+      foreach other [$net getITerms] {
+        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
+          set tied 1
+        }
+      }
+      if {$tied} {
+        continue
+      }
+      set pin [$iterm getBBox]
+      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
+      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
+      set name [regsub -all {[^A-Za-z0-9_]} "pin_diode_[$inst getName]_[[$iterm getMTerm] getName]" _]
+      lappend targets [list $iterm $name {*}[in_front $box $x $y $reach]]
+    } elseif {$io eq "OUTPUT" && $master eq "uic_lane"} {
+      foreach load [$net getITerms] {
+        set gate [$load getInst]
+        set kind [[$gate getMaster] getType]
+        if {$load eq $iterm || ![$load isInputSignal] || [$gate isBlock] || $kind eq "CORE_ANTENNACELL"} {
+          continue
+        }
+        lassign [$gate getLocation] x y
+        set name [regsub -all {[^A-Za-z0-9_]} "pin_diode_[$gate getName]_[[$load getMTerm] getName]" _]
+        lappend targets [list $load $name [expr {$x - [$diode getWidth]}] $y]
+      }
+    }
+  }
+}
+
+# -----------------------------------------------------------------------------
+# Attach
+# -----------------------------------------------------------------------------
+# A diode is created where none exists, joined to its pin's net, and set
+# beside the pin. Diodes that are new or that moved are legalized with every
+# other cell held in place.
+set created 0
+set moved   0
+set held    {}
+foreach inst [$block getInsts] {
+  if {[$inst getPlacementStatus] eq "PLACED" && ![string match pin_diode_* [$inst getName]]} {
+    $inst setPlacementStatus LOCKED
+    lappend held $inst
+  }
+}
+set wanted {}
+foreach target $targets {
+  lassign $target iterm name x y
+  set inst [$block findInst $name]
+  if {$inst eq "NULL"} {
+    set inst [odb::dbInst_create $block $diode $name]
+    incr created
+  }
+  set pin_net  [$iterm getNet]
+  set input    [$inst findITerm A]
+  set previous [$input getNet]
+  if {$previous eq "NULL" && [info exists ::pin_diode_detached($name)]} {
+    set previous [$block findNet $::pin_diode_detached($name)]
+  }
+  if {[$input getNet] ne $pin_net} {
+    $input disconnect
+    $input connect $pin_net
+  }
+  lassign [$inst getLocation] old_x old_y
+  set near [expr {abs($old_x - $x) + abs($old_y - $y) <= 50 * $dbu}]
+  set place [expr {[$inst getPlacementStatus] eq "NONE" || !$near}]
+  if {$place} {
+    $inst setLocation [expr {$x - [$diode getWidth] / 2}] [expr {$y - [$diode getHeight] / 2}]
+    incr moved
+  }
+  $inst setPlacementStatus PLACED
+
+  # A net that loses the diode, or whose diode moves, is routed again, so
+  # that no old wire is left on the diode's pin
+  if {$previous ne "NULL" && ($previous ne $pin_net || $place)} {
+    foreach net [list $previous $pin_net] {
+      if {[$net getWire] ne "NULL"} {
+        odb::dbWire_destroy [$net getWire]
+      }
+    }
+  }
+  dict set wanted $name [list $x $y]
+}
+
+# Diodes whose pin has gone are removed
+set removed 0
+foreach inst [$block getInsts] {
+  if {[string match pin_diode_* [$inst getName]] && ![dict exists $wanted [$inst getName]]} {
+    set net [[$inst findITerm A] getNet]
+    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
+      odb::dbWire_destroy [$net getWire]
+    }
+    odb::dbInst_destroy $inst
+    incr removed
+  }
+}
+
+global_connect
+detailed_placement
+foreach inst $held {
+  $inst setPlacementStatus PLACED
+}
+
+# Distance from each diode to its spot after legalization
+set worst 0
+set worst_name ""
+dict for {name spot} $wanted {
+  lassign [[$block findInst $name] getLocation] x y
+  set distance [expr {(abs($x + [$diode getWidth] / 2 - [lindex $spot 0]) \
+                       + abs($y + [$diode getHeight] / 2 - [lindex $spot 1])) / double($dbu)}]
+  if {$distance > $worst} {
+    set worst $distance
+    set worst_name $name
+  }
+}
+puts [format "pin diodes: %d pins, %d created, %d placed, %d removed, farthest %.1f um from its spot (%s)" \
+  [dict size $wanted] $created $moved $removed $worst $worst_name]
+unset -nocomplain ::pin_diode_step ::pin_diode_detached
diff -ruN a/flow/uic_top/pin_diodes_detach.tcl b/flow/uic_top/pin_diodes_detach.tcl
--- a/flow/uic_top/pin_diodes_detach.tcl
+++ b/flow/uic_top/pin_diodes_detach.tcl
@@ -0,0 +1,5 @@
+# -----------------------------------------------------------------------------
+# pin_diodes_detach.tcl : pin diodes off large nets for the ECO's repair
+# -----------------------------------------------------------------------------
+set ::pin_diode_step detach
+source flow/uic_top/pin_diodes.tcl
diff -ruN a/flow/uic_top/pin_diodes_grt.tcl b/flow/uic_top/pin_diodes_grt.tcl
--- a/flow/uic_top/pin_diodes_grt.tcl
+++ b/flow/uic_top/pin_diodes_grt.tcl
@@ -0,0 +1,7 @@
+# -----------------------------------------------------------------------------
+# pin_diodes_grt.tcl : pin diodes after the global route's repairs
+# -----------------------------------------------------------------------------
+global_route -start_incremental
+source flow/uic_top/pin_diodes.tcl
+global_route -end_incremental
+write_guides $::env(RESULTS_DIR)/route.guide
diff -ruN a/flow/uic_top/tm2_spacing.tcl b/flow/uic_top/tm2_spacing.tcl
--- a/flow/uic_top/tm2_spacing.tcl
+++ b/flow/uic_top/tm2_spacing.tcl
@@ -0,0 +1,116 @@
+# -----------------------------------------------------------------------------
+# tm2_spacing.tcl : wide TopMetal2 straps kept 5 um apart
+# -----------------------------------------------------------------------------
+# In the strip south of the lanes the grid generator lays a VSS and a VDD
+# strap of 10 um 2 um apart, against the kit's 5 um beside a line wider than
+# 5 um over a run of more than 50 um (TM2.bR). Each row of such a pair that
+# lies nearer the die's edge moves toward it until the two are 5 um apart,
+# with its TopVia2 cuts, which must still land on TopMetal1 of their net.
+set block     [ord::get_db_block]
+set dbu       [$block getDbUnitsPerMicron]
+set die       [$block getDieArea]
+set tm1       [[ord::get_db_tech] findLayer TopMetal1]
+set tm2       [[ord::get_db_tech] findLayer TopMetal2]
+set wide_run  [expr {round(50.0 * $dbu)}]
+set wide      [expr {round(5.0 * $dbu)}]
+set rows      {}
+foreach supply {VDD VSS} {
+  foreach wire [[$block findNet $supply] getSWires] {
+    foreach shape [$wire getWires] {
+      if {![$shape isVia] && [$shape getTechLayer] eq $tm2 && [$shape getDX] > [$shape getDY]} {
+        dict lappend rows [list $supply [$shape yMin] [$shape yMax]] $shape
+      }
+    }
+  }
+}
+set shifts {}
+dict for {row shapes} $rows {
+  lassign $row net low high
+  dict for {other others} $rows {
+    lassign $other other_net other_low other_high
+    if {$other_net eq $net || $other_low < $high} {
+      continue
+    }
+    set gap [expr {$other_low - $high}]
+    if {$gap >= $wide || max($high - $low, $other_high - $other_low) <= $wide} {
+      continue
+    }
+    set run 0
+    foreach a $shapes {
+      foreach b $others {
+        set run [expr {max($run, min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]))}]
+      }
+    }
+    if {$run <= $wide_run} {
+      continue
+    }
+    # The row nearer the die's edge moves
+    if {$low - [$die yMin] < [$die yMax] - $other_high} {
+      dict set shifts $row [expr {$gap - $wide}]
+    } else {
+      dict set shifts $other [expr {$wide - $gap}]
+    }
+  }
+}
+
+set moved_vias 0
+dict for {row shift} $shifts {
+  lassign $row net low high
+  set net_obj [$block findNet $net]
+  set lands {}
+  foreach wire [$net_obj getSWires] {
+    foreach shape [$wire getWires] {
+      if {![$shape isVia] && [$shape getTechLayer] eq $tm1} {
+        lappend lands [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
+      }
+    }
+  }
+  set cuts {}
+  foreach wire [$net_obj getSWires] {
+    foreach cut [$wire getWires] {
+      if {![$cut isVia] || [$cut yMin] < $low || [$cut yMax] > $high} {
+        continue
+      }
+      set via [expr {[$cut getTechVia] ne "NULL" ? [$cut getTechVia] : [$cut getBlockVia]}]
+      if {[$via getTopLayer] ne $tm2} {
+        continue
+      }
+      foreach shape [dict get $rows $row] {
+        if {[$cut xMin] >= [$shape xMin] && [$cut xMax] <= [$shape xMax]} {
+          lappend cuts [list $wire $cut $via]
+          break
+        }
+      }
+    }
+  }
+  foreach item $cuts {
+    lassign $item wire cut via
+    set new_y1 [expr {[$cut yMin] + $shift}]
+    set new_y2 [expr {[$cut yMax] + $shift}]
+    set landed 0
+    foreach land $lands {
+      lassign $land lx1 ly1 lx2 ly2
+      if {$lx1 <= [$cut xMin] && $lx2 >= [$cut xMax] && $ly1 <= $new_y1 && $ly2 >= $new_y2} {
+        set landed 1
+      }
+    }
+    if {!$landed} {
+      error "TopVia2 of $net at [expr {[$cut xMin] / double($dbu)}] um leaves its TopMetal1 when moved"
+    }
+    set centre_x [expr {([$cut xMin] + [$cut xMax]) / 2}]
+    set centre_y [expr {([$cut yMin] + [$cut yMax]) / 2 + $shift}]
+    set cut_type [$cut getWireShapeType]
+    odb::dbSBox_destroy $cut
+    odb::dbSBox_create $wire $via $centre_x $centre_y $cut_type
+    incr moved_vias
+  }
+  foreach shape [dict get $rows $row] {
+    set wire [$shape getSWire]
+    set type [$shape getWireShapeType]
+    lassign [list [$shape xMin] [$shape xMax]] x1 x2
+    odb::dbSBox_destroy $shape
+    odb::dbSBox_create $wire $tm2 $x1 [expr {$low + $shift}] $x2 [expr {$high + $shift}] $type
+  }
+  puts [format "TopMetal2 %s row at %.2f um: moved %.2f um" $net [expr {$low / double($dbu)}] [expr {$shift / double($dbu)}]]
+}
+puts "TopMetal2 rows moved: [dict size $shifts], TopVia2 arrays with them: $moved_vias"
diff -ruN a/flow/uic_top/top.mk b/flow/uic_top/top.mk
--- a/flow/uic_top/top.mk
+++ b/flow/uic_top/top.mk
@@ -20,7 +20,7 @@
 TOP_SDC       = constraints/uic_top_flow.sdc
 LANE_VIEW_SDC = constraints/uic_lane_func.sdc
 TOP_FLOORPLAN_HOOKS = $(addprefix flow/uic_top/,tracks.tcl fastroute.tcl scan_replace.tcl tapcell.tcl pdn.tcl \
-                        pad_clearance.tcl)
+                        pad_clearance.tcl tm2_spacing.tcl)
 TOP_PLACE_HOOKS     = $(addprefix flow/uic_top/,global_place.tcl macro_front.tcl scan_stitch.tcl place_repair.tcl) \
                       flow/spare_cells.tcl
 TOP_RC              = flow/uic_top/layer_rc.tcl scripts/cut_resistance.tcl
@@ -128,6 +128,7 @@
 # -----------------------------------------------------------------------------
 TOP_ROUTE_CORES = 8
 TOP_ROUTE_ORFS  = $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES)
+TOP_PIN_DIODES  = $(addprefix flow/uic_top/,pin_diodes.tcl pin_diodes_grt.tcl pin_diodes_detach.tcl macro_front.tcl)
 
 .PHONY: top-cts top-grt top-route top-final
 top-cts:   $(TOP_RESULTS)/4_cts.odb
@@ -141,7 +142,7 @@
 $(TOP_STAMPS)/cts.sha: .top-always $(TOP_RESULTS)/3_place.odb
 	$(call top_stamp,cts,$(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_SDC) flow/uic_top/cts.tcl flow/uic_top/gate_drivers.tcl $(TOP_RC),$(TOP_ROUTE_CORES))
 $(TOP_STAMPS)/grt.sha: .top-always $(TOP_RESULTS)/4_cts.odb
-	$(call top_stamp,grt,$(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) flow/uic_top/fastroute.tcl $(TOP_RC),$(TOP_ROUTE_CORES))
+	$(call top_stamp,grt,$(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) flow/uic_top/fastroute.tcl $(TOP_PIN_DIODES) $(TOP_RC),$(TOP_ROUTE_CORES))
 $(TOP_STAMPS)/route.sha: .top-always $(TOP_RESULTS)/5_1_grt.odb
 	$(call top_stamp,route,$(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG),$(TOP_ROUTE_CORES))
 $(TOP_STAMPS)/final.sha: .top-always $(TOP_RESULTS)/5_route.odb
@@ -229,9 +230,11 @@
 TOP_FINAL      = $(TOP_ECO)/results
 TOP_DONT_USE   = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
 TOP_FILL       = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
-TOP_ECO_STEPS  = flow/uic_top/port_clock.tcl flow/uic_top/read_registers.tcl flow/uic_top/port_buffers.tcl
-TOP_ECO_CLOCK_STEPS = flow/uic_top/lane_clock.tcl
+TOP_ECO_STEPS  = flow/uic_top/pin_diodes_detach.tcl flow/uic_top/port_clock.tcl flow/uic_top/read_registers.tcl \
+                 flow/uic_top/port_buffers.tcl
+TOP_ECO_CLOCK_STEPS = flow/uic_top/pin_diodes_detach.tcl flow/uic_top/lane_clock.tcl
 TOP_ECO_POST_STEPS  = flow/uic_top/sram_inputs.tcl
+TOP_ECO_LAST_STEPS  = flow/uic_top/pin_diodes.tcl flow/uic_top/pin_diode_drivers.tcl
 
 # Run T10's first ECO passed the FFT's bank write data at +0.38 ns on the
 # flow's nominal SPEF, which sign-off's maximum RC read as -0.13 ns, and left
@@ -252,7 +255,8 @@
 
 TOP_ECO_RUN = SRAM_HALO=$(TOP_SRAM_HALO) ECO_MODE_SDC=$(TOP_SDC) ECO_LIBS_SLOW="$(TOP_LIBS_slow)" ECO_LIBS_FAST="$(TOP_LIBS_fast)" \
               ECO_FASTROUTE=flow/uic_top/fastroute.tcl ECO_MIN_LAYER=Metal2 ECO_MAX_LAYER=TopMetal1 \
-              ECO_PORT_BUFFER=sg13g2_buf_2 ECO_POST_STEPS="$(TOP_ECO_POST_STEPS)" $(TOP_ECO_MARGINS) \
+              ECO_PORT_BUFFER=sg13g2_buf_2 ECO_POST_STEPS="$(TOP_ECO_POST_STEPS)" ECO_LAST_STEPS="$(TOP_ECO_LAST_STEPS)" \
+              $(TOP_ECO_MARGINS) \
               ECO_LAYER_RC=flow/uic_top/layer_rc.tcl \
               PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DONT_USE_CELLS="$(TOP_DONT_USE)" \
               FILL_CELLS="$(TOP_FILL)" openroad -no_init -no_splash -threads $(TOP_ROUTE_CORES) -exit flow/eco.tcl
@@ -266,6 +270,7 @@
 $(TOP_STAMPS)/eco.sha: .top-always $(TOP_RESULTS)/6_final.gds
 	$(call top_stamp,eco,$(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef) $(TOP_CONFIG) \
 	  flow/eco.tcl flow/uic_top/fastroute.tcl flow/uic_top/supply_patch.tcl $(TOP_ECO_STEPS) $(TOP_ECO_CLOCK_STEPS) $(TOP_ECO_POST_STEPS) \
+	  $(TOP_PIN_DIODES) $(TOP_ECO_LAST_STEPS) \
 	  flow/uic_top/macro_front.tcl \
 	  flow/uic_top/lane_insertion.tcl $(LANE_VIEW_DB) $(LANE_VIEW_SPEF) $(LANE_VIEW_SDC) $(TOP_SDC) \
 	  $(TOP_RC) $(PARASITICS_TOOLS) \
