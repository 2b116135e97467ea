# -----------------------------------------------------------------------------
# supply_check.tcl : every supply pin on a connected grid
# -----------------------------------------------------------------------------
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  utl::error FLW 930 "$loose supply pins are on no net"
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 931 "$net grid is not connected"
  }
}
