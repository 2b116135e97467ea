# -----------------------------------------------------------------------------
# spare_cells.tcl : spare cell clusters on a regular grid
# -----------------------------------------------------------------------------
# Sourced after global placement and its scan stitch, so that no spare flop
# joins a chain. The clusters are placed on their grid points and legalized
# with the rest by detailed placement.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::spare_pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 250.0}]
set ::spare_halo  $::env(SPARE_HALO)

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------
# kind, master, count. The inputs tied high are the flops' resets and the
# NAND and inverter inputs, eight in all, so that one tiehi serves them and
# four tielo cells take the other 28 inputs, seven each.
set ::spare_kinds {
  flop  sg13g2_sdfrbpq_1 2
  mux   sg13g2_mux2_2    2
  nand  sg13g2_nand2_2   2
  nor   sg13g2_nor2_2    2
  aoi   sg13g2_a22oi_1   1
  oai   sg13g2_o21ai_1   1
  xor   sg13g2_xor2_1    1
  inv   sg13g2_inv_2     2
  buf   sg13g2_buf_4     1
  tiehi sg13g2_tiehi     1
  tielo sg13g2_tielo     4
}
set high_kinds {nand inv}
set tie_loads  8

# -----------------------------------------------------------------------------
# Region and keep-outs
# -----------------------------------------------------------------------------
# The region is the core, or in the top the part of it east of the lanes and
# their channel. Every macro and hardened block keeps its halo free, and a
# grid point must also leave room for half a cluster.
set core [$block getCoreArea]
set west [$core xMin]
if {[info exists ::env(SPARE_WEST)]} {
  set west [expr {round($::env(SPARE_WEST) * $dbu)}]
}
set region [list $west [$core yMin] [$core xMax] [$core yMax]]
set margin [expr {round(15.0 * $dbu)}]
set halo   [expr {round($::spare_halo * $dbu)}]
set pitch  [expr {round($::spare_pitch * $dbu)}]

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc spare_free {x y keepouts region margin} {
  lassign $region x0 y0 x1 y1
  if {$x - $margin < $x0 || $x + $margin > $x1 || $y - $margin < $y0 || $y + $margin > $y1} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x + $margin > $bx0 && $x - $margin < $bx1 && $y + $margin > $by0 && $y - $margin < $by1} {
      return 0
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# The first column lies half a pitch inside the region's west edge. The
# first row runs along the middle of the band below the lowest keep-out when
# that band is narrower than a pitch, as under the lane's SRAM, so that the
# band gets spares too. Otherwise it lies half a pitch above the south edge.
lassign $region region_x0 region_y0 region_x1 region_y1
set origin_x [expr {$region_x0 + $pitch / 2}]
set origin_y [expr {$region_y0 + $pitch / 2}]
set lowest $region_y1
foreach box $keepouts {
  lassign $box bx0 by0 bx1 by1
  if {$bx1 > $region_x0 && $bx0 < $region_x1 && $by0 < $lowest} {
    set lowest $by0
  }
}
set band [expr {$lowest - $region_y0}]
if {$band > 2 * $margin && $band < $pitch} {
  set origin_y [expr {$region_y0 + $band / 2}]
}

set points {}
for {set row 0} {$origin_y + $row * $pitch <= $region_y1} {incr row} {
  for {set column 0} {$origin_x + $column * $pitch <= $region_x1} {incr column} {
    set x [expr {$origin_x + $column * $pitch}]
    set y [expr {$origin_y + $row * $pitch}]
    if {[spare_free $x $y $keepouts $region $margin]} {
      lappend points [list $column $row $x $y]
    }
  }
}
if {[llength $points] == 0} {
  utl::error FLW 950 "no spare grid point in the region"
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
# Cells are laid in four rows of about equal width around the grid point and
# snapped to the site grid. Combinational spares and ties are made dont_touch
# once their supplies are connected, and so are the tie nets. The flops stay
# free, since a dont_touch flop stops the tree builder (ODB-0370).
set row_height [[$db findMaster sg13g2_inv_2] getHeight]
set site_width 480
set rows 4

proc spare_cluster {block db column row x y high_kinds tie_loads row_height site_width rows} {
  set prefix "spare_${column}_${row}"
  set cells {}
  set width 0
  foreach {kind master count} $::spare_kinds {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      utl::error FLW 951 "no master $master"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $cell "${prefix}_$kind$n"]
      lappend cells [list $kind $inst]
      incr width [$cell getWidth]
    }
  }

  # Rows around the point
  set limit [expr {$width / $rows + $site_width * 8}]
  set left  [expr {$x - $limit / 2}]
  set base  [expr {$y - $rows * $row_height / 2}]
  set line  0
  set cursor $left
  foreach entry $cells {
    set inst [lindex $entry 1]
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $left + $limit && $line < $rows - 1} {
      incr line
      set cursor $left
    }
    set cx [expr {($cursor / $site_width) * $site_width}]
    set cy [expr {(($base + $line * $row_height) / $row_height) * $row_height}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
  }

  # Tie nets
  set high {}
  set low  {}
  foreach entry $cells {
    lassign $entry kind inst
    if {$kind eq "tiehi"} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm L_HI] connect $net
      lappend high [list $net 0]
    } elseif {$kind eq "tielo"} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm L_LO] connect $net
      lappend low [list $net 0]
    }
  }
  foreach entry $cells {
    lassign $entry kind inst
    if {[string match tie* $kind]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set tied_high [expr {$pin eq "RESET_B" || $kind in $high_kinds}]
      if {$tied_high} {
        set pool high
      } else {
        set pool low
      }
      set chosen -1
      set entries [set $pool]
      for {set k 0} {$k < [llength $entries]} {incr k} {
        if {[lindex $entries $k 1] < $tie_loads} {
          set chosen $k
          break
        }
      }
      if {$chosen < 0} {
        utl::error FLW 952 "$prefix: no $pool tie left with fewer than $tie_loads loads"
      }
      lassign [lindex $entries $chosen] net loads
      $iterm connect $net
      lset entries $chosen [list $net [expr {$loads + 1}]]
      set $pool $entries
    }
  }
  foreach entry $cells {
    lassign $entry kind inst
    if {$kind ne "flop"} {
      lappend ::spare_fixed $inst
    }
  }
  foreach entry [concat $high $low] {
    lappend ::spare_tie_nets [lindex $entry 0]
  }
  return [llength $cells]
}

set count 0
set grid_points {}
set ::spare_fixed    {}
set ::spare_tie_nets {}
foreach point $points {
  lassign $point column row x y
  incr count [spare_cluster $block $db $column $row $x $y $high_kinds $tie_loads $row_height $site_width $rows]
  lappend grid_points "$column $row [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# Supplies first, since global_connect skips a dont_touch cell
global_connect
foreach inst $::spare_fixed {
  $inst setDoNotTouch 1
}
foreach net $::spare_tie_nets {
  $net setDoNotTouch 1
}

# The grid goes with the database, so that the spare check reads the points
# that the clusters were placed on
odb::dbStringProperty_create $block spare_grid \
  [format "pitch %.3f halo %.3f margin %.3f west %.3f" $::spare_pitch $::spare_halo \
    [expr {$margin / double($dbu)}] [expr {$west / double($dbu)}]]
odb::dbStringProperty_create $block spare_points [join $grid_points ","]
utl::info FLW 953 "spare cells: [llength $points] clusters, $count cells, pitch $::spare_pitch um"
