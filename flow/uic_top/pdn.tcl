# -----------------------------------------------------------------------------
# pdn.tcl : top supply grid, lane trunks and edge taps
# -----------------------------------------------------------------------------
source $::env(TOP_FLOORPLAN_DIR)/power.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# TopMetal1 stripes alternate every eleventh of the tap pitch from the first
# tap, an odd count, so that each tap position east of the lanes carries a
# stripe of its own net. They start east of the lanes, which keep TopMetal1
# for their own use.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "uic_lane"} {
    lappend lanes $inst
  }
}
set lanes_east [expr {[[[lindex $lanes 0] getBBox] xMax] / double($dbu)}]
set lane_x     [expr {[[[lindex $lanes 0] getBBox] xMin] / double($dbu)}]

# Stripe spacing, pitch and offset must lie on the 5 nm manufacturing grid.
proc on_grid {value} {
  expr {round($value / 0.005) * 0.005}
}

# The drop between the trunks is mostly along the Metal1 rails, which grows
# with the square of the distance between stripes of one net. With a fifth
# of the tap pitch (127 um between stripes of one net) the placed run T10
# dropped 18.6 mV on rows beside the SRAM column, where the SRAMs' halos cut
# the nearest stripe (specification, power grid section).
# The first stripe lies east of the 40 um channel beside the lanes, whose
# own pair of straps it would otherwise meet at some lane widths.
set stripe_width 8.0
set lane_channel 40.0
set spacing [on_grid [expr {$top_tap_pitch / 11.0}]]
set first   [lindex $top_taps 1]
while {$first - $stripe_width / 2 < $lanes_east + $lane_channel} {
  set first [expr {$first + 2 * $spacing}]
}
set tm1_offset [on_grid [expr {$first - [$core xMin] / double($dbu)}]]
set tm1_count  [expr {int(([$core xMax] / double($dbu) - $first - $spacing) / (2 * $spacing)) + 1}]

# TopMetal2 carries supply only. Its stripes stay clear of the tap pads at
# the north and south ends of the core. The pitch is a tenth of the lane
# pitch, with the pair centred on each channel between the lanes, so that
# every channel has a stripe of each net above it.
set lane_low {}
foreach lane $lanes {
  lappend lane_low [[$lane getBBox] yMin]
}
set lane_low   [lsort -integer $lane_low]
set lane_pitch [expr {([lindex $lane_low 1] - [lindex $lane_low 0]) / double($dbu)}]
set channel    [expr {([lindex $lane_low 1] / double($dbu) + [[[lindex $lanes 0] getBBox] getDY] / double($dbu) \
                       + [lindex $lane_low 0] / double($dbu)) / 2.0 - [$core yMin] / double($dbu)}]
set tm2_width   10.0
set tm2_pitch   [on_grid [expr {$lane_pitch / 10.0}]]
set tm2_spacing [expr {floor(($tm2_pitch / 2 - $tm2_width) / 0.005) * 0.005}]
set tm2_clear   [expr {$top_tap_size + 20.0}]
set tm2_offset  [expr {$channel - $tm2_pitch / 4 - $tm2_width / 2}]
set tm2_offset  [on_grid [expr {$tm2_offset - floor(($tm2_offset - $tm2_clear) / $tm2_pitch) * $tm2_pitch}]]
set tm2_height  [expr {([$core dy] / double($dbu)) - $tm2_offset - $tm2_clear}]
set tm2_count   [expr {int(($tm2_height - 2 * $tm2_width - $tm2_spacing) / $tm2_pitch) + 1}]

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width \
  -spacing [expr {$spacing - $stripe_width}] -pitch [expr {2 * $spacing}] -offset $tm1_offset \
  -number_of_straps $tm1_count -starts_with POWER
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset $tm2_offset -number_of_straps $tm2_count

# The port buffers' column along the west edge gets a narrow pair of its own,
# since the grid generator would otherwise repair the channel's rows with
# full-width straps and take the tracks of the sample nets.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 8.0 \
  -offset 1.0 -number_of_straps 1 -starts_with POWER

# -----------------------------------------------------------------------------
# Channel teeth and straps
# -----------------------------------------------------------------------------
# The rows between the lanes and beside the north and south lanes hold clock,
# reset and port logic, whose Metal1 rails would otherwise meet the grid only
# at the west column and east of the lanes. TopMetal1 teeth at eleven per two
# tap pitches cross every channel, and the grid generator cuts them at the
# lanes. At that pitch each trunk falls on a tooth of its own net. The
# TopMetal2 pitch above puts a stripe of each net across every channel.
set tooth_width 10.0
set tooth_pitch [on_grid [expr {2 * $top_tap_pitch / 11.0}]]
set tooth_first [lindex $top_taps 1]
while {$tooth_first - $tooth_pitch > $lane_x + $tooth_width} {
  set tooth_first [expr {$tooth_first - $tooth_pitch}]
}
set tooth_count [expr {int(($lanes_east - $tooth_width - $tooth_first) / $tooth_pitch)}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tooth_width \
  -spacing [expr {floor(($tooth_pitch / 2 - $tooth_width) / 0.005) * 0.005}] -pitch $tooth_pitch \
  -offset [on_grid [expr {$tooth_first - [$core xMin] / double($dbu)}]] -number_of_straps $tooth_count \
  -starts_with [expr {[lindex $top_taps 0] eq "VDD" ? "POWER" : "GROUND"}]

# The 40 um channel beside the lanes holds the root clock gates and buffers,
# the top's busiest cells, whose rows dropped 14 mV in run T9e. A pair of
# 6 um stripes within the channel reaches each of them within 20 um.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -spacing 14.0 -pitch 40.0 \
  -offset [on_grid [expr {$lanes_east + 12.0 - [$core xMin] / double($dbu)}]] -number_of_straps 1 -starts_with POWER

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Lane grid
# -----------------------------------------------------------------------------
# The lane's TopMetal1 stripes are its supply pins and reach TopMetal2 by vias
# alone. Trunks run through the lane's slots, one net every tap pitch. The
# grid's own stripes in the slots stay 10 um wide, since the full trunks laid
# below keep clear of the lane's wires there.
set slot_width 10.0

define_pdn_grid -name lane_grid -macro -cells uic_lane -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}
set first_slot [lindex $top_taps 1]
set first_net  [lindex $top_taps 0]
add_pdn_stripe -grid lane_grid -layer TopMetal1 -width $slot_width \
  -spacing [on_grid [expr {$top_tap_pitch - $slot_width}]] -pitch [on_grid [expr {2 * $top_tap_pitch}]] \
  -offset [on_grid [expr {$first_slot - $lane_x}]] \
  -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# Turned to face the logic, the SRAMs' Metal4 supply pins run east to west.
# TopMetal1 stripes cross them and drop onto them through Metal5.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -orient {R90 R270 MXR90 MYR90} -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram_grid -layer TopMetal1 -width 4.0 -spacing 7.0 -pitch 22.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_grid -layers {TopMetal1 TopMetal2}

pdngen

# -----------------------------------------------------------------------------
# Trunks and taps
# -----------------------------------------------------------------------------
# The grids above leave each trunk in pieces at the lane channels. A trunk is
# laid over the whole height at every tap position, with a TopMetal2 tap pad
# at each end. Over an SRAM the SRAM grid's stripes of both nets are taken out
# of the trunk's path first, so that the VSS trunk at the SRAM column runs
# through as well. With the trunk left out there (runs T8 and T9) the logic
# east of the lanes had no VSS trunk of its own and dropped 1.69% in shift.
set tm1        [[ord::get_db_tech] findLayer TopMetal1]
set tm2        [[ord::get_db_tech] findLayer TopMetal2]
set half_trunk [expr {round($top_trunk_width * $dbu / 2)}]
set half_pad   [expr {round($top_tap_size * $dbu / 2)}]
set sram_clear [expr {round(3.0 * $dbu)}]
set lane_clear [expr {round(3.0 * $dbu)}]

# A pad reaches 12 um past its tap, so that it lands on the trunk and on any
# stripe of the SRAM grid below it.
set pad_depth  [expr {2 * $half_pad + round(12.0 * $dbu)}]
set pad_south  [expr {[$die yMin] + $pad_depth}]
set pad_north  [expr {[$die yMax] - $pad_depth}]

set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [$inst getBBox]
  }
}

set cleared  0
set narrowed 0
foreach {net x} $top_taps {
  set centre [expr {round($x * $dbu)}]
  set x1     [expr {$centre - $half_trunk}]
  set x2     [expr {$centre + $half_trunk}]

  # A trunk east of the lanes must clear the channel's pair of straps
  set east [expr {round($lanes_east * $dbu)}]
  if {$x2 > $east && $x1 < $east + round($lane_channel * $dbu)} {
    error "trunk at $x meets the channel east of the lanes ($lanes_east to [expr {$lanes_east + $lane_channel}] um)"
  }

  foreach box $srams {
    set left  [expr {$x1 - $sram_clear}]
    set right [expr {$x2 + $sram_clear}]
    if {[$box xMin] >= $right || [$box xMax] <= $left} {
      continue
    }
    foreach supply {VDD VSS} {
      foreach wire [[$block findNet $supply] getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape xMax] <= $left || [$shape xMin] >= $right
              || [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} {
            continue
          }
          if {[$shape isVia] || [$shape getTechLayer] ne $tm2} {
            odb::dbSBox_destroy $shape
            incr cleared
          }
        }
      }
    }
  }

  # The lane's router left a few TopMetal1 wires inside its slots (two in
  # the slot under x = 1,747.02 um in run L6f). Over such a wire's height the
  # trunk keeps only its part clear of the wire.
  set cuts {}
  foreach lane $lanes {
    lassign [$lane getLocation] lane_left lane_bottom
    foreach obstruction [[$lane getMaster] getObstructions] {
      if {[$obstruction getTechLayer] ne $tm1} {
        continue
      }
      set ox1 [expr {[$obstruction xMin] + $lane_left - $lane_clear}]
      set ox2 [expr {[$obstruction xMax] + $lane_left + $lane_clear}]
      if {$ox2 <= $x1 || $ox1 >= $x2} {
        continue
      }
      set keep [expr {$ox1 > $centre ? [list $x1 $ox1] : [list $ox2 $x2]}]
      lappend cuts [list [expr {[$obstruction yMin] + $lane_bottom - $lane_clear}] \
                         [expr {[$obstruction yMax] + $lane_bottom + $lane_clear}] {*}$keep]
    }
  }

  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set y [$die yMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high keep1 keep2
    if {$keep2 - $keep1 < round(10.0 * $dbu)} {
      error "trunk at $x keeps [expr {($keep2 - $keep1) / double($dbu)}] um beside a lane wire at [expr {$low / double($dbu)}]"
    }
    if {$low > $y} {
      odb::dbSBox_create $wire $tm1 $x1 $y $x2 $low STRIPE
    }
    odb::dbSBox_create $wire $tm1 $keep1 [expr {max($y, $low)}] $keep2 $high STRIPE
    set y [expr {max($y, $high)}]
    incr narrowed
  }
  odb::dbSBox_create $wire $tm1 $x1 $y $x2 [$die yMax] STRIPE
  odb::dbSBox_create $wire $tm2 [expr {$centre - $half_pad}] [$die yMin] \
    [expr {$centre + $half_pad}] $pad_south STRIPE
  odb::dbSBox_create $wire $tm2 [expr {$centre - $half_pad}] $pad_north \
    [expr {$centre + $half_pad}] [$die yMax] STRIPE
}
puts "trunks: [expr {[llength $top_taps] / 2}] of $top_trunk_width um, SRAM grid shapes cleared: $cleared,\
  narrowed at lane wires: $narrowed"

source flow/uic_top/pad_clearance.tcl
clear_tap_pads $block $top_taps $top_tap_size

# A second pass of the grid generator adds the vias where the trunks meet
# TopMetal2.
pdngen -reset
define_pdn_grid -name taps -existing
add_pdn_connect -grid taps -layers {TopMetal1 TopMetal2}
pdngen
