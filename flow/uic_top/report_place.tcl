# -----------------------------------------------------------------------------
# report_place.tcl : channels and global-route congestion after placement
# -----------------------------------------------------------------------------
read_db $::env(TOP_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set out   $::env(TOP_REPORT)

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# -----------------------------------------------------------------------------
# Outline and channels
# -----------------------------------------------------------------------------
set lanes {}
for {set k 0} {$k < 4} {incr k} {
  lappend lanes [[$block findInst u_lane$k] getBBox]
}
set west_channel [[lindex $lanes 0] xMin]
set middle       [expr {([[lindex $lanes 1] yMin] + [[lindex $lanes 2] yMax]) / 2}]

puts "die   [um [$die dx]] x [um [$die dy]] um"
puts "core  [um [$core dx]] x [um [$core dy]] um"
puts "west channel [um $west_channel] um"
for {set k 0} {$k < 3} {incr k} {
  puts "channel lane $k to lane [expr {$k + 1}]: \
    [um [expr {[[lindex $lanes $k] yMin] - [[lindex $lanes [expr {$k + 1}]] yMax]}]] um"
}

# -----------------------------------------------------------------------------
# Wires across the middle of the west channel
# -----------------------------------------------------------------------------
# Each west port runs in the channel from its pin to its lane's pin. A net
# crosses the channel's middle when those two lie on opposite sides of it.
set crossing 0
foreach term [$block getBTerms] {
  set pin [lindex [$term getBPins] 0]
  if {$pin eq "" || [[$pin getBBox] xMin] > 0} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set low  [[$pin getBBox] yMin]
  set high $low
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set low  [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  if {$low < $middle && $high > $middle} {
    incr crossing
  }
}
puts "west channel: $crossing port nets cross its middle at y = [um $middle] um"

# -----------------------------------------------------------------------------
# Read registers
# -----------------------------------------------------------------------------
# Distance from each SRAM output pin to the register it drives. The ECO moves
# any register more than 80 um away back in front of its pin.
set registers 0
set far       0
set farthest  0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $inst || ![[$register getMaster] isSequential]} continue
      set box [$register getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      incr registers
      if {$distance > 80 * $dbu} {
        incr far
      }
      set farthest [expr {max($farthest, $distance)}]
    }
  }
}
puts "read registers: $registers, $far more than 80 um from their pin, farthest [um $farthest] um"

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source flow/uic_top/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $out.congestion.rpt

# Guides of vertical layers that cross the middle line of the west channel
set usage [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box   [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[$box xMax] <= $west_channel && [$box yMin] < $middle && [$box yMax] > $middle} {
      dict incr usage $layer
    }
  }
}
puts "west channel middle, global-route guides by layer: $usage"
