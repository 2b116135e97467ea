# -----------------------------------------------------------------------------
# scan_stitch.tcl : eight chains through the lanes and top groups
# -----------------------------------------------------------------------------
# Chain j runs scan_in[j], lane 3, top group 3, lane 2, top group 2, lane 1,
# top group 1, lane 0, top group 0, scan_out[j]. Each top group is cut into
# eight segments, one per chain, by horizontal bands of the placed flops. A
# segment runs east along the lower half of its band and back west along the
# upper half, so both its ends lie near the lanes' east edge.
set block    [ord::get_db_block]
set db       [ord::get_db]
set buffer   [$db findMaster sg13g2_buf_2]
set chains   8

set lanes {}
for {set k 0} {$k < 4} {incr k} {
  set lane [$block findInst u_lane$k]
  if {$lane eq "NULL"} {
    utl::error FLW 930 "no lane u_lane$k"
  }
  lappend lanes $lane
}

# -----------------------------------------------------------------------------
# Segments of each top group
# -----------------------------------------------------------------------------
for {set k 0} {$k < 4} {incr k} {
  set flops($k) {}
}
foreach inst [$block getInsts] {
  set group [odb::dbIntProperty_find $inst scan_group]
  if {$group eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops([$group getValue]) [list $inst $x $y]
}

for {set k 0} {$k < 4} {incr k} {
  set sorted [lsort -integer -index 2 [lsort -integer -index 1 $flops($k)]]
  set count  [llength $sorted]
  if {$count < $chains} {
    utl::error FLW 931 "top group $k has $count scan flops for $chains chains"
  }
  for {set j 0} {$j < $chains} {incr j} {
    set band  [lrange $sorted [expr {$j * $count / $chains}] [expr {($j + 1) * $count / $chains - 1}]]
    set half  [expr {[llength $band] / 2}]
    set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set segment($k,$j) [lmap entry [concat $lower $upper] {lindex $entry 0}]
  }
}

# A chain must not end on a synchronizer's first stage, so such a flop at the
# end of a group 0 segment is moved to its start.
set first_stage {sync[^/]*/stage(\\\[0\\\])?\$}
for {set j 0} {$j < $chains} {incr j} {
  set last [lindex $segment(0,$j) end]
  if {[regexp $first_stage [$last getName]]} {
    set segment(0,$j) [linsert [lrange $segment(0,$j) 0 end-1] 0 $last]
  }
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# The scan inputs had no load and the scan outputs were tied low, so a port
# may have no buffer yet. A buffer that placement put there is kept.
proc port_buffer {block master name port} {
  foreach pin [[$port getNet] getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  set box  [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] - 20000}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc driver_net {pin block name} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $pin connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
for {set j 0} {$j < $chains} {incr j} {
  set port  [$block findBTerm "scan_in\[$j\]"]
  set entry [port_buffer $block $buffer "scan_in_buffer_$j" $port]
  [$entry findITerm A] connect [$port getNet]
  set previous [driver_net [$entry findITerm X] $block "scan_chain_${j}_in"]

  for {set k 3} {$k >= 0} {incr k -1} {
    set lane [lindex $lanes $k]
    set sink [$lane findITerm "scan_in\[$j\]"]
    $sink disconnect
    $sink connect $previous
    set previous [driver_net [$lane findITerm "scan_out\[$j\]"] $block "scan_chain_${j}_lane_$k"]

    foreach inst $segment($k,$j) {
      [$inst findITerm SCD] connect $previous
      set previous [driver_net [$inst findITerm Q] $block "[$inst getName]_scan_q"]
    }
  }

  # The tie that held scan_out low gives way to the port buffer.
  set port [$block findBTerm "scan_out\[$j\]"]
  set exit [port_buffer $block $buffer "scan_out_buffer_$j" $port]
  foreach pin [[$port getNet] getITerms] {
    if {[$pin isOutputSignal] && [$pin getInst] ne $exit} {
      $pin disconnect
    }
  }
  [$exit findITerm X] connect [$port getNet]
  [$exit findITerm A] disconnect
  [$exit findITerm A] connect $previous
  utl::info FLW 932 "chain $j: [join [lmap k {3 2 1 0} {llength $segment($k,$j)}] { }] top flops by group 3 to 0"
}

# -----------------------------------------------------------------------------
# Ties left without a load
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    break
  }
}
