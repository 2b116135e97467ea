# -----------------------------------------------------------------------------
# cts.tcl : ring test clock, tree fanout, gate drivers, repair after the tree
# -----------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the top's registers,
# which exists only once the tree is built. The SDC is read again for that
# before the repair that the stock step skips.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# clock pins below a net, through buffers
proc tree_sinks {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

# -----------------------------------------------------------------------------
# Cloned clock gates
# -----------------------------------------------------------------------------
# The tree step clones lane 3's gate to split its two loads, lane 3's clock
# and scan_clk_out (runs T7 and T8). The SDC defines scan_clk_out's clock on
# the gate's own output, so the clone's loads go back to the gate.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clone_[0-9]+_(.*u_(lane|group)_gate_[0-9]/u_cell)$} $name -> original]} {
    continue
  }
  set gate   [$block findInst $original]
  set target [[$gate findITerm GCLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $target
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts "clone $name merged into $original"
}

# -----------------------------------------------------------------------------
# Ring domain test clock
# -----------------------------------------------------------------------------
# In the test modes the ring registers take group 2's clock through the ring
# clock mux, below the ring domain's own tree. The flow SDC cuts that input,
# so the tree builder served it as one more sink of group 2 and padded it
# with a chain of delay buffers (3.8 ns late in run T7). The mux's test input
# is moved to the point of group 2's tree that arrives the ring tree's
# insertion and an allowance for the mux ahead of group 2's registers, and
# the buffers left without a load are removed.
set mux      [$block findInst u_clkctl/u_ring_clock_mux/u_cell]
set gate     [$block findInst u_clkctl/u_group_gate_2/u_cell]
set test_pin [$mux findITerm A1]
set gate_net [[$gate findITerm GCLK] getNet]
set mux_allowance 0.25

set group_sinks {}
foreach iterm [tree_sinks $gate_net] {
  if {[$iterm getInst] ne $mux} {
    lappend group_sinks $iterm
  }
}
set ring_sinks [tree_sinks [[$mux findITerm X] getNet]]
set ring_tree  [expr {[mean_arrival $ring_sinks] - [arrival [$mux findITerm X]]}]
set target     [expr {[mean_arrival $group_sinks] - $ring_tree - $mux_allowance}]

set chosen $gate_net
set net    [$test_pin getNet]
while {$net ne $gate_net} {
  set driver [net_driver $net]
  if {[arrival $driver] <= $target} {
    set chosen $net
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
puts [format "ring test clock: group 2 at %.3f ns, ring tree %.3f ns, test input at %.3f ns moved to %s" \
  [mean_arrival $group_sinks] $ring_tree [arrival $test_pin] [$chosen getName]]

set old_net [$test_pin getNet]
if {$chosen ne $old_net} {
  $test_pin disconnect
  $test_pin connect $chosen
  set net $old_net
  while {$net ne $chosen && [llength [net_loads $net]] == 0} {
    set driver [net_driver $net]
    set inst   [$driver getInst]
    set next   [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# -----------------------------------------------------------------------------
# Tree fanout
# -----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too. A tree buffer with more
# loads, as the small tck tree's root, hands them to buffers of its own kind
# in groups of eight, each placed at its group's centre.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net    [[$inst findITerm X] getNet]
  set loads  [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} \
               [net_loads $net]]
  if {[llength $loads] <= 8} {
    continue
  }
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set name  "[$inst getName]_split_[expr {$first / 8}]"
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] dx dy
      set x [expr {$x + $dx}]
      set y [expr {$y + $dy}]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    incr split
  }
}
puts "tree buffers added for fanout: $split"
global_connect

# -----------------------------------------------------------------------------
# Lane gate drivers
# -----------------------------------------------------------------------------
# The tree builder leaves the lanes' gate nets alone. Their drivers go in
# before the repair, so that hold is repaired against the lanes' clocks as
# the routed database will have them.
source flow/uic_top/gate_drivers.tcl

# -----------------------------------------------------------------------------
# Repair against the built tree
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
