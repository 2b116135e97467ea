# -----------------------------------------------------------------------------
# eco1.tcl : ECO 1 edits on spare cells of the top
# -----------------------------------------------------------------------------
# CTRL[2] trim_hold and IDCODE version 2 on release 1.2's final top
# database. Every object is found by name or by its place in a named
# register's input cone, and the script stops when the database is not built
# as expected. Only connections change: no cell is added, removed, moved or
# resized. The nets that gain or lose a pin are listed for routing.
set start   $::env(ECO1_START_DB)
set edit    $::env(ECO1_EDIT)
set reports $::env(ECO1_REPORTS)

foreach lib $::env(ECO1_LIBS_FAST) {
  read_liberty $lib
}
read_db $start
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
  utl::error FLW 960 "eco1: $message"
}

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master $inst]]
}

# The net at the root of a tree of plain buffers
proc buffer_root {net} {
  while 1 {
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      return $net
    }
    set net [pin_net [$source getInst] A]
  }
}

# Every net of a buffer tree, with the root first
proc buffer_nets {root} {
  set result [list $root]
  foreach iterm [loads $root] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[pin $inst X] getNet]
      if {$out ne "NULL"} {
        lappend result {*}[buffer_nets $out]
      }
    }
  }
  return $result
}

# Cells of a register's input cone down to the next registers
proc cone {net depth} {
  set result [dict create]
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach n $frontier {
      set source [driver $n]
      if {$source eq "NULL"} continue
      set inst [$source getInst]
      if {[string match *dfr* [master $inst]] || [dict exists $result [$inst getName]]} continue
      dict set result [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return [dict values $result]
}

# The cell of a cone that one of a tree's nets enters, and its other input
proc gate_on {cells tree pattern} {
  set names [lmap net $tree {$net getName}]
  foreach inst $cells {
    if {![regexp $pattern [master $inst]]} continue
    set entered ""
    set other {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getNet] ne "NULL" && [lsearch -exact $names [[$iterm getNet] getName]] >= 0} {
        set entered $iterm
      } else {
        lappend other $iterm
      }
    }
    if {$entered ne ""} {
      return [list $inst $entered $other]
    }
  }
  fail "no $pattern cell on [[lindex $tree 0] getName] in the cone"
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# The leaf of a tree nearest a point, among nets with room for one load
proc nearest_leaf {nets point} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    set sinks [loads $net]
    if {[llength $sinks] == 0 || [llength $sinks] >= 8} continue
    set d [distance [centre $sinks] $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

proc leaf_for {what nets point} {
  set leaf [nearest_leaf $nets $point]
  if {$leaf eq ""} {
    fail "$what: no net with fewer than 8 loads among [llength $nets]"
  }
  return $leaf
}

# -----------------------------------------------------------------------------
# Free spares
# -----------------------------------------------------------------------------
# A spare is free while every input is on a tie net of its cluster and its
# output drives nothing.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [loads $net]] > 0} {
        return 0
      }
    }
  }
  return 1
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_([a-z]+)(\d+)$} [$inst getName] all column row kind number]} continue
  if {[string match tie* $kind] || ![is_free $inst]} continue
  dict lappend clusters "spare_${column}_$row" [list $kind [$inst getName]]
}
puts "eco1: [dict size $clusters] clusters with free spares"

set ::used {}

# The nearest cluster with free spares of the given kinds, which are taken
proc take_spares {point kinds} {
  upvar #0 clusters clusters
  set best ""
  set best_distance 1e30
  dict for {cluster free} $clusters {
    set have [lmap entry $free {lindex $entry 0}]
    set ok 1
    foreach kind [lsort -unique $kinds] {
      if {[llength [lsearch -all $have $kind]] < [llength [lsearch -all $kinds $kind]]} {
        set ok 0
      }
    }
    if {!$ok} continue
    set members [lmap entry $free {lindex $entry 1}]
    set d [distance [inst_centre [find_inst [lindex $members 0]]] $point]
    if {$d < $best_distance} {
      set best $cluster
      set best_distance $d
    }
  }
  if {$best eq ""} {
    fail "no cluster with free $kinds"
  }
  set free [dict get $clusters $best]
  set taken {}
  foreach kind $kinds {
    set index [lsearch -index 0 $free $kind]
    lappend taken [find_inst [lindex $free $index 1]]
    set free [lreplace $free $index $index]
  }
  dict set clusters $best $free
  return $taken
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
# Each pin that changes is recorded with its old and new net, and every such
# net goes to the routing list. A spare input leaves its tie net, so that
# tie net is routed again as well.
set ::routed [dict create]
set ::changes {}

proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::routed [$net getName] 1
  }
}

proc connect {iterm net} {
  set inst [$iterm getInst]
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $protected
  note_net $old
  note_net $net
  lappend ::changes [list [name $iterm] [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc use_spare {inst function} {
  lappend ::used [list [$inst getName] [master $inst] $function]
}

# -----------------------------------------------------------------------------
# Register file anchors
# -----------------------------------------------------------------------------
# CTRL's fields are read onto reg_rdata through an AND with the CTRL address
# decode, and written through a hold gate whose enable is the CTRL write
# strobe, low while writing. Both are taken from pred_cfg[4], which is
# CTRL[1].
set rdata2  [find_inst {u_regs/reg_rdata\[2\]$_DFFE_PN0P_}]
set rdata1  [find_inst {u_regs/reg_rdata\[1\]$_DFFE_PN0P_}]
set field   [find_inst {u_regs/pred_cfg\[4\]$_DFFE_PN0P_}]
set field_q [buffer_nets [buffer_root [pin_net $field Q]]]

lassign [gate_on [cone [pin_net $rdata1 D] 8] $field_q {^sg13g2_nand2_}] read_gate read_pin read_other
set ctrl_select [buffer_root [[lindex $read_other 0] getNet]]
puts "eco1: CTRL decode [$ctrl_select getName], read gate [$read_gate getName]"

lassign [gate_on [cone [pin_net $field D] 3] $field_q {^sg13g2_nand2_}] hold_gate hold_pin hold_other
set ctrl_hold [buffer_root [[lindex $hold_other 0] getNet]]
set strobe_gate [[driver $ctrl_hold] getInst]
if {![regexp {^sg13g2_nand2_} [master $strobe_gate]] || \
    [[pin_net $strobe_gate A] getName] ne [$ctrl_select getName] && \
    [[pin_net $strobe_gate B] getName] ne [$ctrl_select getName]} {
  fail "CTRL write strobe [$ctrl_hold getName] is not a NAND with the CTRL decode"
}
puts "eco1: CTRL write strobe (low) [$ctrl_hold getName]"

# The read strobe is a NOR with reg_we, and the bit's read value enters a
# NAND with it
set rdata2_cone [cone [pin_net $rdata2 D] 8]
set read_strobe ""
foreach inst $rdata2_cone {
  if {[regexp {^sg13g2_nor2_} [master $inst]] && \
      ([[pin_net $inst A] getName] eq "reg_we" || [[pin_net $inst B] getName] eq "reg_we")} {
    set read_strobe [pin_net $inst Y]
  }
}
if {$read_strobe eq ""} {
  fail "no read strobe in the cone of [$rdata2 getName]"
}
lassign [gate_on $rdata2_cone [buffer_nets $read_strobe] {^sg13g2_nand2_}] value_gate value_pin value_other
set value_iterm [lindex $value_other 0]
set value_net [$value_iterm getNet]
puts "eco1: bit 2 read value [$value_net getName] into [name $value_iterm]"

set settings {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs/(det_enable|pred_cfg|dc_shift|threshold|trim_init|trim_min|trim_max|trim_hi|trim_lo)} \
       [$inst getName]]} {
    lappend settings $inst
  }
}
puts "eco1: [llength $settings] settings registers in u_regs"

# -----------------------------------------------------------------------------
# Clock leaf
# -----------------------------------------------------------------------------
# The leaf clocks settings registers, has room for one more sink, and is
# reached from group 2's root gate through buffers and inverters alone, so
# that it never passes the ring clock multiplexer.
set group_gate u_clkctl/u_group_gate_2/u_cell
set ring_mux   u_clkctl/u_ring_clock_mux/u_cell

proc clock_chain {net} {
  set chain {}
  for {set step 0} {$step < 40} {incr step} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return [list 0 "$chain, undriven [$net getName]"]
    }
    set inst [$source getInst]
    lappend chain [$inst getName]
    if {[$inst getName] eq $::group_gate} {
      return [list 1 $chain]
    }
    if {[$inst getName] eq $::ring_mux || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [master $inst]]} {
      return [list 0 $chain]
    }
    set net [pin_net $inst A]
  }
  return [list 0 $chain]
}

set leaves [dict create]
foreach inst $settings {
  set net [pin_net $inst CLK]
  dict set leaves [$net getName] $net
}
set candidates {}
dict for {leaf_name net} $leaves {
  set sinks [loads $net]
  lassign [clock_chain $net] reached chain
  puts "eco1: clock net $leaf_name, [llength $sinks] loads, [expr {$reached ? "from the group gate" : "refused"}]: [join $chain { <- }]"
  set leaf 1
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ne "CLK" || [is_buffer [$iterm getInst]]} {
      set leaf 0
    }
  }
  if {!$reached || !$leaf || [llength $sinks] >= 8} continue
  lappend candidates $net
}
if {[llength $candidates] == 0} {
  fail "no leaf of u_regs's settings registers with room for a sink"
}

# The leaf nearest a cluster with a free flop and two free multiplexers
set best_distance 1e30
foreach net $candidates {
  set point [centre [loads $net]]
  dict for {cluster free} $clusters {
    set kinds [lmap entry $free {lindex $entry 0}]
    if {[lsearch $kinds flop] < 0 || [llength [lsearch -all $kinds mux]] < 2} continue
    set d [distance [inst_centre [find_inst [lindex [lindex $free 0] 1]]] $point]
    if {$d < $best_distance} {
      set best_distance $d
      set clock_leaf $net
    }
  }
}
lassign [take_spares [centre [loads $clock_leaf]] {flop mux mux}] hold_flop data_mux read_mux
puts "eco1: clock leaf [$clock_leaf getName], [um $best_distance] um from cluster of [$hold_flop getName]"

# -----------------------------------------------------------------------------
# Scan splice
# -----------------------------------------------------------------------------
# The flop goes between two top group 2 flops of one segment, never at a
# segment's end, where the segment meets a lane on the same core edge. A link
# from a flop on the chosen leaf to its successor is preferred, and the link
# with the most hold slack in shift at fast is taken.
read_spef $::env(ECO1_PARASITICS)/fast_1p32V_m40C.spef
read_sdc constraints/uic_top_shift.sdc
set_propagated_clock [all_clocks]

proc scan_source {net} {
  set net [buffer_root $net]
  set source [driver $net]
  if {$source eq "NULL"} {
    return "NULL"
  }
  return [$source getInst]
}

proc group2_flop {inst} {
  if {![string match sg13g2_sdfrbpq* [master $inst]] || [string match spare_* [$inst getName]]} {
    return 0
  }
  return [lindex [clock_chain [pin_net $inst CLK]] 0]
}

set links {}
foreach sink [loads $clock_leaf] {
  set next [$sink getInst]
  if {![group2_flop $next]} continue
  set scan_net [pin_net $next SCD]
  set previous [scan_source $scan_net]
  if {$previous eq "NULL" || ![group2_flop $previous]} continue
  set paths [find_timing_paths -from [get_pins [$previous getName]/CLK] -to [get_pins [$next getName]/SCD] \
               -path_delay min]
  if {[llength $paths] == 0} continue
  set slack [get_property [lindex $paths 0] slack]
  lappend links [list $slack $previous $next $scan_net]
  puts "eco1: link [$previous getName] -> [$next getName], shift hold at fast [format %.3f $slack] ns"
}
if {[llength $links] == 0} {
  fail "no scan link between group 2 flops on leaf [$clock_leaf getName]"
}
lassign [lindex [lsort -real -decreasing -index 0 $links] 0] link_slack previous next scan_net

# Chain index, from the lane pin where the segment begins
set chain -1
set walk $previous
for {set step 0} {$step < 4000 && $chain < 0} {incr step} {
  set net [buffer_root [pin_net $walk SCD]]
  set source [driver $net]
  if {$source eq "NULL"} {
    fail "scan path ends at undriven [$net getName]"
  }
  set walk [$source getInst]
  if {[string match u_lane* [$walk getName]]} {
    if {![regexp {scan_out\[(\d+)\]} [[$source getMTerm] getName] all chain]} {
      fail "segment begins at [name $source]"
    }
    set lane [$walk getName]
  } elseif {![string match sg13g2_sdfrbpq* [master $walk]]} {
    fail "scan path passes [name $source]"
  }
}
if {$lane ne "u_lane2"} {
  fail "segment of [$previous getName] begins at $lane, not at lane 2"
}
puts "eco1: splice on chain $chain between [$previous getName] and [$next getName]"

# -----------------------------------------------------------------------------
# Reset, scan enable and write data
# -----------------------------------------------------------------------------
set flop_point   [inst_centre $hold_flop]
set reset_leaf   [leaf_for reset [buffer_nets [buffer_root [pin_net $field RESET_B]]] $flop_point]
set enable_leaf  [leaf_for "scan enable" [buffer_nets [buffer_root [pin_net $next SCE]]] $flop_point]
set data_leaf    [leaf_for "write data" [buffer_nets [buffer_root [find_net {reg_wdata\[2\]}]]] \
                   [inst_centre $data_mux]]
set strobe_leaf  [leaf_for "write strobe" [buffer_nets $ctrl_hold] [inst_centre $data_mux]]

# The CTRL decode may already drive 8 loads with no buffer. A spare NOR of
# the same inputs then gives the read select a copy of its own.
set select_leaf  [nearest_leaf [buffer_nets $ctrl_select] [inst_centre $read_mux]]
set decoder      [[driver $ctrl_select] getInst]
set decode_nor   ""
if {$select_leaf eq ""} {
  if {![regexp {^sg13g2_nor2_} [master $decoder]]} {
    fail "CTRL decode [$ctrl_select getName] is full and its driver is not a NOR"
  }
  foreach input {A B} {
    if {[llength [loads [pin_net $decoder $input]]] >= 8} {
      fail "CTRL decode input [[pin_net $decoder $input] getName] has no room for a copy"
    }
  }
  lassign [take_spares [inst_centre $read_mux] {nor}] decode_nor
  puts "eco1: CTRL decode full, copied by [$decode_nor getName]"
}
foreach {what net} [list reset $reset_leaf "scan enable" $enable_leaf "write data" $data_leaf \
                      "write strobe" $strobe_leaf] {
  puts "eco1: $what from [$net getName], [llength [loads $net]] loads"
}

# -----------------------------------------------------------------------------
# Step trim gate
# -----------------------------------------------------------------------------
# The scan successor of square_valid keeps its link, and every other load
# takes the gated valid.
set square [find_inst {u_trim/square_valid$_DFF_PN0_}]
set square_net [pin_net $square Q]
set square_loads {}
foreach iterm [loads $square_net] {
  if {[[$iterm getMTerm] getName] eq "SCD"} continue
  lappend square_loads $iterm
}
if {[llength $square_loads] == 0} {
  fail "square_valid has no functional load"
}
lassign [take_spares [centre $square_loads] {mux}] gate_mux
set span [distance $flop_point [inst_centre $gate_mux]]
puts "eco1: [llength $square_loads] loads of square_valid, gate [$gate_mux getName] [um $span] um from the flop"

# -----------------------------------------------------------------------------
# TAP identification code
# -----------------------------------------------------------------------------
# Capture-DR under IDCODE enters every set bit of the code through an AOI's
# B1 input. Bit 28 loses it and bit 29 gains it.
set bit28 [find_inst {u_tap/dr_shift\[28\]$_DFFE_PN0P_}]
set bit29 [find_inst {u_tap/dr_shift\[29\]$_DFFE_PN0P_}]
lassign [gate_on [cone [pin_net $bit28 D] 3] [list [pin_net $bit29 Q]] {^sg13g2_a21oi_}] shift_gate
set capture [buffer_root [pin_net $shift_gate B1]]
set ones 0
foreach net [buffer_nets $capture] {
  foreach iterm [loads $net] {
    if {[regexp {^sg13g2_a21oi_} [master [$iterm getInst]]] && [[$iterm getMTerm] getName] eq "B1"} {
      incr ones
    }
  }
}
puts "eco1: IDCODE capture [$capture getName] enters $ones bits"
lassign [take_spares [centre [list [pin $bit28 D] [pin $bit29 D]]] {mux xor}] code_mux code_xor
set capture_leaf [leaf_for "IDCODE capture" [buffer_nets $capture] [inst_centre $code_mux]]

# -----------------------------------------------------------------------------
# trim_hold register
# -----------------------------------------------------------------------------
# The flop loads reg_wdata[2] while the CTRL write strobe is low and holds
# otherwise. Its output also feeds the next flop of the scan segment.
set hold_net [new_net eco1_trim_hold]
set next_net [new_net eco1_trim_hold_next]

connect [pin $hold_flop CLK] $clock_leaf
connect [pin $hold_flop RESET_B] $reset_leaf
connect [pin $hold_flop SCE] $enable_leaf
connect [pin $hold_flop SCD] $scan_net
connect [pin $hold_flop D] $next_net
connect [pin $hold_flop Q] $hold_net
connect [pin $next SCD] $hold_net
use_spare $hold_flop "trim_hold register, CTRL\[2\], scan chain $chain after [$previous getName]"

connect [pin $data_mux A0] $data_leaf
connect [pin $data_mux A1] $hold_net
connect [pin $data_mux S] $strobe_leaf
connect [pin $data_mux X] $next_net
use_spare $data_mux "trim_hold next state: hold, or reg_wdata\[2\] on a CTRL write"

# -----------------------------------------------------------------------------
# CTRL read
# -----------------------------------------------------------------------------
# CTRL's bit 2 read value was 0, so the select takes trim_hold in its place
# whenever the address is CTRL, and the read strobe that follows is kept.
if {$decode_nor ne ""} {
  set select_leaf [new_net eco1_ctrl_decode]
  connect [pin $decode_nor A] [pin_net $decoder A]
  connect [pin $decode_nor B] [pin_net $decoder B]
  connect [pin $decode_nor Y] $select_leaf
  use_spare $decode_nor "CTRL address decode, a copy of [$decoder getName], for the read select"
}

set read_net [new_net eco1_rdata2_value]
connect [pin $read_mux A0] $value_net
connect [pin $read_mux A1] $hold_net
connect [pin $read_mux S] $select_leaf
connect [pin $read_mux X] $read_net
connect $value_iterm $read_net
use_spare $read_mux "reg_rdata\[2\] read value: trim_hold at the CTRL address"

# -----------------------------------------------------------------------------
# square_valid gate
# -----------------------------------------------------------------------------
# The gate's A1 input stays on its tie low, so it passes square_valid while
# trim_hold is 0 and gives 0 while it is 1. A long hold net gets a spare
# buffer from the cluster nearest its midpoint.
set hold_far $hold_net
if {$span > 700 * $dbu} {
  lassign $flop_point x0 y0
  lassign [inst_centre $gate_mux] x1 y1
  lassign [take_spares [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] {buf}] hold_buffer
  set hold_far [new_net eco1_trim_hold_trim]
  connect [pin $hold_buffer A] $hold_net
  connect [pin $hold_buffer X] $hold_far
  use_spare $hold_buffer "trim_hold repeater toward u_trim"
}

set take_net [new_net eco1_square_take]
connect [pin $gate_mux A0] $square_net
connect [pin $gate_mux S] $hold_far
connect [pin $gate_mux X] $take_net
foreach iterm $square_loads {
  connect $iterm $take_net
}
use_spare $gate_mux "square_valid gated by trim_hold into the trim's sums and word counts, A1 on its tie low"

# -----------------------------------------------------------------------------
# IDCODE version 2
# -----------------------------------------------------------------------------
# Bit 28 drops to 0 under capture through a select whose A1 stays on its tie
# low. Bit 29 is 0 under capture, so an XOR with the capture term sets it.
set old28 [pin_net $bit28 D]
set old29 [pin_net $bit29 D]
set code28 [new_net eco1_idcode28]
set code29 [new_net eco1_idcode29]
connect [pin $code_mux A0] $old28
connect [pin $code_mux S] $capture_leaf
connect [pin $code_mux X] $code28
connect [pin $bit28 D] $code28
use_spare $code_mux "IDCODE bit 28 captured as 0, A1 on its tie low"

connect [pin $code_xor A] $old29
connect [pin $code_xor B] $capture_leaf
connect [pin $code_xor X] $code29
connect [pin $bit29 D] $code29
use_spare $code_xor "IDCODE bit 29 captured as 1"

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
set stream [open $reports/eco1_spares.tsv w]
puts $stream "instance\tmaster\tfunction"
foreach entry $::used {
  puts $stream [join $entry "\t"]
}
close $stream

set stream [open $reports/eco1_nets.txt w]
foreach net [lsort [dict keys $::routed]] {
  puts $stream $net
}
close $stream

set stream [open $reports/eco1_changes.tsv w]
puts $stream "pin\tfrom\tto"
foreach entry $::changes {
  puts $stream [join $entry "\t"]
}
close $stream

set stream [open $reports/eco1_splice.tsv w]
puts $stream "chain\tgroup\tprevious\tspare\tnext"
puts $stream "$chain\t2\t[$previous getName]\t[$hold_flop getName]\t[$next getName]"
close $stream

set stream [open $reports/eco1_clock.txt w]
puts $stream [$clock_leaf getName]
close $stream

puts "eco1: [llength $::used] spares used, [dict size $::routed] nets to route, [llength $::changes] pins moved"
foreach entry $::used {
  puts "eco1: [join $entry {  }]"
}

write_db $edit.odb
write_def $edit.def
