# -----------------------------------------------------------------------------
# port_clock.tcl : port registers brought to the mean clock arrival
# -----------------------------------------------------------------------------
# Sourced by the ECO on the routed database, with its extracted parasitics,
# after incremental global routing has started. Sign-off holds the registers
# on port paths within 0.5 ns of the mean clock arrival at the top's
# registers, from which the port budgets count. The feedback port registers
# sat 0.65 ns early in run T9e, on a short branch of group 3's tree, while
# the estimate at the clock tree stage put them at the mean. Each group of at
# most eight registers more than 0.2 ns early gets its clock through a delay
# chain of its own, grown until the group arrives within 0.1 ns of the mean.
# New nets are timed without parasitics until the ECO routes them.
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} [[$inst getMaster] getName]
}

# core_clk arrival of every register clock pin (ns), the midpoint of early
# and late at the slow corner, as the SDC's mean takes it
proc core_latencies {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set time [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
    dict set found [pin_name [sta::sta_to_db_pin $pin]] [expr {$time * 1e9}]
  }
  return $found
}

proc group_latency {latencies iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [dict get $latencies [pin_name $iterm]]}]
  }
  expr {$sum / [llength $iterms]}
}

# registers at a port, reached through buffers alone
proc port_registers {block static} {
  set found {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getName] in $static || [$term getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$term getIoType] eq "INPUT"}]
    set todo  [list [$term getNet]]
    while {[llength $todo] > 0} {
      set todo [lassign $todo net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $input} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
        } elseif {[is_buffer $inst]} {
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other isOutputSignal] == $input} {
              lappend todo [$other getNet]
            }
          }
        }
      }
    }
  }

  # Database handles are addresses and change from run to run, so the
  # registers are ordered by instance name to keep the chains repeatable.
  set by_name {}
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

# -----------------------------------------------------------------------------
# Early port registers
# -----------------------------------------------------------------------------
set static_inputs {clk ring_clk tck rst_n ring_rst_n trst_n test_mode scan_en}
set latencies [core_latencies]
set mean      [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]

set early {}
set count 0
foreach inst [port_registers $block $static_inputs] {
  foreach iterm [$inst getITerms] {
    if {![dict exists $latencies [pin_name $iterm]]} {
      continue
    }
    incr count
    if {[dict get $latencies [pin_name $iterm]] < $mean - 0.2} {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
}
puts [format "port clock: %d port registers, mean clock arrival %.3f ns, %d early branches" \
  $count $mean [dict size $early]]

# -----------------------------------------------------------------------------
# Delay chains
# -----------------------------------------------------------------------------
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set leaf_cell  [[ord::get_db] findMaster sg13g2_buf_2]
set chains 0

dict for {net_name iterms} $early {
  set iterms [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
  }}} $iterms]

  for {set first 0} {$first < [llength $iterms]} {incr first 8} {
    set group [lrange $iterms $first [expr {$first + 7}]]
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] dx dy
      set x [expr {$x + $dx / double([llength $group])}]
      set y [expr {$y + $dy / double([llength $group])}]
    }
    set x [expr {round($x)}]
    set y [expr {round($y)}]

    set name   "eco_port_clock_[incr chains]"
    set leaf   [odb::dbInst_create $block $leaf_cell "${name}_leaf"]
    set output [odb::dbNet_create $block "${name}_leaf_net"]
    $output setSigType CLOCK
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    [$leaf findITerm X] connect $output
    [$leaf findITerm A] connect [$block findNet $net_name]

    set early_latency [group_latency $latencies $group]
    set stages 0
    while 1 {
      set arrival [group_latency [core_latencies] $group]
      if {$arrival >= $mean - 0.1 || $stages == 6} {
        break
      }
      set stage [odb::dbInst_create $block $delay_cell "${name}_delay_$stages"]
      set link  [odb::dbNet_create $block "${name}_delay_${stages}_net"]
      $link setSigType CLOCK
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      set input [[$leaf findITerm A] getNet]
      [$leaf findITerm A] disconnect
      [$stage findITerm A] connect $input
      [$stage findITerm X] connect $link
      [$leaf findITerm A] connect $link
      incr stages
    }
    puts [format "port clock: %d registers below %s from %.3f to %.3f ns with %d delay stages" \
      [llength $group] $net_name $early_latency $arrival $stages]
  }
}
global_connect
