# -----------------------------------------------------------------------------
# eco.tcl : hold, electrical and port-buffer repair on a routed database
# -----------------------------------------------------------------------------
# Sign-off found hold misses into SRAM pins, a few slew and load misses and
# ports that meet logic without a buffer on the routed database. They are
# repaired here against the database's own extracted parasitics, and only the
# nets that the repair touched are routed again.
set out $::env(ECO_RESULTS)

define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)

# A level may time its cuts otherwise than the platform does
if {[info exists ::env(ECO_LAYER_RC)]} {
  source $::env(ECO_LAYER_RC)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# A level may give each corner its own parasitics, maximum RC at slow and
# minimum at fast, which are told by the header's capacitance unit
foreach corner {slow fast} {
  set variable ECO_SPEF_[string toupper $corner]
  if {[info exists ::env($variable)]} {
    set spef($corner) $::env($variable)
    exec python3 scripts/rc_corner.py --corner $corner $spef($corner)
  } else {
    set spef($corner) $::env(ECO_SPEF)
  }
  puts "eco: $corner reads $spef($corner)"
}

# A level whose port budgets count from the mean clock arrival reads its
# committed SDC again, with the parasitics in place, so that the reference
# registers are those of the routed tree. Otherwise the flow's written SDC
# is read as it stands. The SPEF is read again after the SDC's loads.
if {[info exists ::env(ECO_MODE_SDC)]} {
  read_spef -corner slow $spef(slow)
  read_spef -corner fast $spef(fast)
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc $::env(ECO_MODE_SDC)
} else {
  read_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]
read_spef -corner slow $spef(slow)
read_spef -corner fast $spef(fast)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Snapshot of the placement
# -----------------------------------------------------------------------------
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set ::env(MIN_ROUTING_LAYER) $::env(ECO_MIN_LAYER)
set ::env(MAX_ROUTING_LAYER) $::env(ECO_MAX_LAYER)
source $::env(ECO_FASTROUTE)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# An input that reaches logic other than a buffer, a delay cell or a diode
# gets a buffer beside its pin, as sign-off wants one at every switching port.
set buffer [lindex $::env(ECO_PORT_BUFFER) 0]
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(buf_|dly|antenna)} [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set pin [lindex [$term getBPins] 0]
    set box [$pin getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    insert_buffer -net [$term getName] -buffer_cell $buffer -location [list $x $y] \
      -buffer_name eco_port_buffer_[string map {[ _ ] _} [$term getName]]
    puts "eco: port buffer on [$term getName]"
  }
}

# Steps of one level on its routed database, such as moving port registers'
# clocks, come before the repair so that it sees them
if {[info exists ::env(ECO_STEPS)]} {
  foreach step $::env(ECO_STEPS) {
    source $step
  }
}

# -----------------------------------------------------------------------------
# Slew, load and hold
# -----------------------------------------------------------------------------
# Sign-off extracts the slow corner with maximum RC, about 11% above the
# flow's nominal SPEF, so slew and load keep a 20% margin here unless the
# level asks for more. A level may also ask for setup repair with a margin
# for the same difference.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
repair_design -slew_margin $slew_margin -cap_margin 20

# Hold repair keeps this much setup slack
set hold_setup_margin [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] ? $::env(ECO_HOLD_SETUP_MARGIN) : 0.0}]
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $hold_setup_margin -verbose

# Steps of one level that place what the repair added come before
# legalization
if {[info exists ::env(ECO_POST_STEPS)]} {
  foreach step $::env(ECO_POST_STEPS) {
    source $step
  }
}

# Hold buffers in front of SRAM inputs can leave those pins over their slew
# limit (run T10e), so a level may ask for a second pass of slew and load
# repair, and hold is then checked again
if {[info exists ::env(ECO_REPAIR_AFTER_HOLD)]} {
  repair_design -slew_margin $slew_margin -cap_margin 20
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $hold_setup_margin -verbose
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Legalize new, resized and moved cells
# -----------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: [llength $changed] new or resized cells"

# Wires of every net on a new, resized or moved cell are laid again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [lindex $before($name) 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route, antennas and fill
# -----------------------------------------------------------------------------
set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# A level may ask for more rounds of diodes and routing while violations
# remain: one round left two nets over the ratio on the top (run T10f)
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 1}]
for {set round 0} {$round < $rounds} {incr round} {
  if {![repair_antennas -iterations 1]} {
    break
  }
  detailed_route {*}$route_args
  if {[check_antennas] == 0} {
    break
  }
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db  $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
write_sdc $out/5_route.sdc
