# -----------------------------------------------------------------------------
# scan_stitch.tcl : eight lane scan segments, ordered by location
# -----------------------------------------------------------------------------
# OpenROAD's own stitching makes new ports, so the segments are wired here
# between the scan ports that the lane's RTL declares.
set block    [ord::get_db_block]
set segments 8

# -----------------------------------------------------------------------------
# Scan flops by height
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count < $segments} {
  utl::error FLW 911 "only $count scan flops for $segments segments"
}

# -----------------------------------------------------------------------------
# Segments
# -----------------------------------------------------------------------------
# Each segment takes one horizontal band of flops, runs west along its upper
# half and returns east along its lower half, so both ends lie near the
# east-edge scan pins.
set buffer [[ord::get_db] findMaster sg13g2_buf_2]

for {set k 0} {$k < $segments} {incr k} {
  set band [lrange $flops [expr {$k * $count / $segments}] [expr {($k + 1) * $count / $segments - 1}]]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]

  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach entry [concat $upper $lower] {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low. The port buffer, or a new one in place of the
  # tie, now takes the segment's last Q.
  set port [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver ""
  foreach pin [$port getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  if {$driver eq ""} {
    utl::error FLW 913 "scan_out\[$k\] has no driver"
  }
  set cell [$driver getInst]
  if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
    [$cell findITerm A] connect $previous
  } else {
    set bridge [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
    $bridge setLocation {*}[$cell getLocation]
    $bridge setPlacementStatus PLACED
    $driver disconnect
    [$bridge findITerm A] connect $previous
    [$bridge findITerm X] connect $port
  }
  utl::info FLW 912 "scan segment $k: [llength $band] flops"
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
