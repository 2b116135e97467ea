# -----------------------------------------------------------------------------
# top_abstract.tcl : LEF abstract of the top with its supply taps
# -----------------------------------------------------------------------------
set lef $::env(ABSTRACT_LEF)
file delete -force $lef $lef.tmp
read_db $::env(ABSTRACT_DB)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die of $design starts at ([$die xMin], [$die yMin]), not at the origin"
}

set digits [expr {int(round(log10($dbu)))}]
proc um {value} {
  format "%.*f" $::digits [expr {$value / double($::dbu)}]
}

set problems {}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
set tap_layer [$tech findLayer TopMetal2]
set lowest    [[$tech findLayer Metal1] getRoutingLevel]
set highest   [[$tech findLayer TopMetal1] getRoutingLevel]
set covered   {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest
      && [$layer getRoutingLevel] <= $highest} {
    lappend covered [$layer getName]
  }
}

# -----------------------------------------------------------------------------
# Supply taps
# -----------------------------------------------------------------------------
# Each feed point of the sign-off configuration must lie on exactly one
# TopMetal2 pad of its net that reaches the north or south die edge, centred
# on the point's x and 20 um wide.
set tap_width [expr {round(20.0 * $dbu)}]
set taps      {}
foreach {net_name layer_name x y} $::env(ABSTRACT_TAPS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || $layer_name ne [$tap_layer getName]} {
    lappend problems "tap $net_name at ($x, $y) on $layer_name: no such net or not on [$tap_layer getName]"
    continue
  }
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set pads {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tap_layer} {
        continue
      }
      if {[$box yMin] != 0 && [$box yMax] != $height} {
        continue
      }
      if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
        lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pads [lsort -unique $pads]
  if {[llength $pads] != 1} {
    lappend problems "tap $net_name at ($x, $y): [llength $pads] pads at the die edge, not 1"
    continue
  }
  lassign [lindex $pads 0] x1 y1 x2 y2
  if {$x1 + $x2 != 2 * $cx || $x2 - $x1 != $tap_width} {
    lappend problems "tap $net_name at ($x, $y): pad from [um $x1] to [um $x2] um is off the centre or not\
      [um $tap_width] um wide"
    continue
  }
  lappend taps [list $net_name [expr {$y1 == 0 ? "south" : "north"}] $x1 $y1 $x2 $y2]
}

# five taps of each rail on each edge, alternating along the edge
foreach edge {south north} {
  set row [lsort -integer -index 2 [lsearch -all -inline -index 1 $taps $edge]]
  foreach net_name {VDD VSS} {
    set count [llength [lsearch -all -index 0 $row $net_name]]
    if {$count != 5} {
      lappend problems "$edge edge: $count $net_name taps, not 5"
    }
  }
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lassign $left net_name - x1
    lassign $right other - x2
    if {$net_name eq $other} {
      lappend problems "$edge edge: taps at [um $x1] and [um $x2] um are both $net_name"
    }
  }
}

# -----------------------------------------------------------------------------
# Signal pins and their notches
# -----------------------------------------------------------------------------
# Every layer up to TopMetal1 is obstructed over the whole block apart from a
# notch in front of each pin on its own layer. As in the lane's abstract the
# notches are 8 um deep, deeper than a global-route cell, since the global
# router counts no track in a cell that an obstruction crosses. They reach
# 0.6 um past the pin to each side, so the middle group's notches at 1.26 um
# merge into one, and inside them the top's own metal stays obstructed.
set depth [expr {round(8.0 * $dbu)}]
set band  [expr {round(0.6 * $dbu)}]
array set notches {}
array set pin_shapes {}
array set strips {}
set signal_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set shapes 0
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$layer ni $covered} {
        lappend problems "pin [$term getName] is on $layer"
        continue
      }
      if {$x1 == 0} {
        set edge  west
        set notch [list 0 [expr {$y1 - $band}] $depth [expr {$y2 + $band}]]
      } elseif {$x2 == $width} {
        set edge  east
        set notch [list [expr {$width - $depth}] [expr {$y1 - $band}] $width [expr {$y2 + $band}]]
      } elseif {$y1 == 0} {
        set edge  south
        set notch [list [expr {$x1 - $band}] 0 [expr {$x2 + $band}] $depth]
      } elseif {$y2 == $height} {
        set edge  north
        set notch [list [expr {$x1 - $band}] [expr {$height - $depth}] [expr {$x2 + $band}] $height]
      } else {
        lappend problems "pin [$term getName] does not reach the die edge"
        continue
      }
      lappend notches($layer) $notch
      lappend pin_shapes($layer) [list $x1 $y1 $x2 $y2]
      set strips($layer,$edge) 1
    }
  }
  if {!$shapes} {
    lappend problems "pin [$term getName] has no shape"
  }
}
if {!$signal_pins} {
  lappend problems "$design has no signal pin"
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "top_abstract: $problem"
  }
  error "top_abstract: [llength $problems] problems in $::env(ABSTRACT_DB), no abstract written"
}

# edge strips that hold notches, for a quick test of each shape
set strip_boxes {}
foreach key [array names strips] {
  lassign [split $key ,] layer edge
  switch $edge {
    west  { set box [list 0 0 $depth $height] }
    east  { set box [list [expr {$width - $depth}] 0 $width $height] }
    south { set box [list 0 0 $width $depth] }
    north { set box [list 0 [expr {$height - $depth}] $width $height] }
  }
  lappend strip_boxes $layer $box
}

# -----------------------------------------------------------------------------
# Metal of the top inside the strips and on TopMetal2
# -----------------------------------------------------------------------------
array set metal {}
proc keep {layer x1 y1 x2 y2} {
  if {$layer eq [$::tap_layer getName]} {
    lappend ::metal($layer) [list $x1 $y1 $x2 $y2]
    return
  }
  foreach {strip_layer box} $::strip_boxes {
    lassign $box sx1 sy1 sx2 sy2
    if {$strip_layer eq $layer && $x1 < $sx2 && $x2 > $sx1 && $y1 < $sy2 && $y2 > $sy1} {
      lappend ::metal($layer) [list $x1 $y1 $x2 $y2]
      return
    }
  }
}

array set via_shapes {}
proc keep_via {via x y} {
  set name [$via getName]
  if {![info exists ::via_shapes($name)]} {
    set ::via_shapes($name) {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend ::via_shapes($name) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape $::via_shapes($name) {
    lassign $shape layer x1 y1 x2 y2
    keep $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
  }
}

# special wires
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        keep_via $via {*}[$box getViaXY]
      } else {
        keep [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# signal wires
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set shape  [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isVia]} {
        set via [expr {[$segment getTechVia] ne "NULL" ? [$segment getTechVia] : [$segment getVia]}]
        set point [$shape cget -point]
        keep_via $via [$point getX] [$point getY]
      } else {
        keep [[$segment getTechLayer] getName] [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]
      }
    }
  }
}

# instances: obstructions and pins of their masters, for those that reach a
# strip or have TopMetal2 shapes
proc place {orient x_offset y_offset x1 y1 x2 y2} {
  switch $orient {
    R0    { set corners [list $x1 $y1 $x2 $y2] }
    R90   { set corners [list [expr {-$y2}] $x1 [expr {-$y1}] $x2] }
    R180  { set corners [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
    R270  { set corners [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]] }
    MY    { set corners [list [expr {-$x2}] $y1 [expr {-$x1}] $y2] }
    MX    { set corners [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] }
    MXR90 { set corners [list $y1 $x1 $y2 $x2] }
    MYR90 { set corners [list [expr {-$y2}] [expr {-$x2}] [expr {-$y1}] [expr {-$x1}]] }
  }
  lassign $corners x1 y1 x2 y2
  list [expr {$x1 + $x_offset}] [expr {$y1 + $y_offset}] [expr {$x2 + $x_offset}] [expr {$y2 + $y_offset}]
}

array set geometry {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![info exists geometry($name)]} {
    set boxes [$master getObstructions]
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        lappend boxes {*}[$pin getGeometry]
      }
    }
    set shapes {}
    set high 0
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set high [expr {$high || $layer eq $tap_layer}]
      }
    }
    set geometry($name) [list $high $shapes]
  }
  lassign $geometry($name) high shapes
  if {![llength $shapes]} {
    continue
  }
  set bbox [$inst getBBox]
  set near $high
  foreach {strip_layer box} $strip_boxes {
    lassign $box sx1 sy1 sx2 sy2
    if {[$bbox xMin] < $sx2 && [$bbox xMax] > $sx1 && [$bbox yMin] < $sy2 && [$bbox yMax] > $sy1} {
      set near 1
    }
  }
  if {!$near} {
    continue
  }
  set transform [$inst getTransform]
  set orient    [$transform getOrient]
  set offset    [$transform getOffset]
  if {[place $orient {*}$offset 0 0 [$master getWidth] [$master getHeight]]
      ne [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    error "top_abstract: the outline of [$inst getName] ($orient) does not match its master $name"
  }
  foreach shape $shapes {
    keep [lindex $shape 0] {*}[place $orient {*}$offset {*}[lrange $shape 1 4]]
  }
}

# block obstructions
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  keep [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------
proc region {rects} {
  set sets {}
  foreach rect $rects {
    lappend sets [odb::newSetFromRect {*}$rect]
  }
  if {![llength $sets]} {
    lappend sets [odb::newSetFromRect 0 0 0 0]
  }
  odb::orSets $sets
}

set outline [odb::newSetFromRect 0 0 $width $height]
set obstruction "  OBS\n"
foreach layer $covered {
  set shapes $outline
  if {[info exists notches($layer)]} {
    set open   [region $notches($layer)]
    set inside [odb::andSet [region [expr {[info exists metal($layer)] ? $metal($layer) : {}}]] $open]
    set inside [odb::subtractSet $inside [region $pin_shapes($layer)]]
    set shapes [odb::orSet [odb::subtractSet $outline $open] $inside]
  }
  append obstruction "    LAYER $layer ;\n"
  foreach rect [odb::getRectangles $shapes] {
    append obstruction "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;\n"
  }
}

# TopMetal2 keeps the top's straps and vias as obstructions, with the tap
# pads cut out, since a strap of the pad's own net can touch its pad.
set top_name [$tap_layer getName]
set pads {}
foreach tap $taps {
  lappend pads [lrange $tap 2 5]
}
set straps [odb::subtractSet [region [expr {[info exists metal($top_name)] ? $metal($top_name) : {}}]] \
                            [region $pads]]
set strap_rects [odb::getRectangles $straps]
if {[llength $strap_rects]} {
  append obstruction "    LAYER $top_name ;\n"
  foreach rect $strap_rects {
    append obstruction "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;\n"
  }
}
append obstruction "  END\n"

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
set supply ""
foreach {net_name use} {VDD POWER VSS GROUND} {
  append supply "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n"
  foreach tap [lsort -integer -index 2 [lsearch -all -inline -index 0 $taps $net_name]] {
    lassign $tap - - x1 y1 x2 y2
    append supply "    PORT\n      LAYER $top_name ;\n        RECT [um $x1] [um $y1] [um $x2] [um $y2] ;\n    END\n"
  }
  append supply "  END $net_name\n"
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# OpenROAD's abstract gives the header and the signal pins. Its supply pins,
# the block vias that they use and its obstructions are replaced.
write_abstract_lef $lef.tmp
set file [open $lef.tmp]
set text [read $file]
close $file
file delete $lef.tmp

set units [string first "END UNITS\n" $text]
set macro [string first "\nMACRO $design\n" $text]
if {$units < 0 || $macro < 0} {
  error "top_abstract: write_abstract_lef gave no units or no macro $design"
}
set text [string cat [string range $text 0 [expr {$units + 9}]] [string range $text $macro end]]
foreach net_name {VDD VSS} {
  regsub "\n  PIN $net_name\n.*?\n  END $net_name\n" $text "\n" text
}
regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
if {![regsub "\n  CLASS BLOCK ;\n" $text "\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n" text]} {
  error "top_abstract: no CLASS BLOCK in the abstract of $design"
}
if {![regsub "\nEND $design\n" $text "\n${supply}${obstruction}END $design\n" text]} {
  error "top_abstract: no end of macro $design in the abstract"
}
set file [open $lef.tmp w]
puts -nonewline $file $text
close $file
file rename -force $lef.tmp $lef
puts "top_abstract: $signal_pins signal pins, [llength $taps] taps, [file size $lef] bytes in $lef"
