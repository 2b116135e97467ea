# -----------------------------------------------------------------------------
# spare_bad.tcl : lane copies with a spare cluster or pin broken
# -----------------------------------------------------------------------------
# ODB refuses to destroy or disconnect a dont_touch cell or net, so the flag
# is cleared first. The open pin's cell and net get it back, so that the copy
# differs from the original by the open pin alone.
read_db $::env(SPARE_BAD_IN)
set block [ord::get_db_block]

# Whole cluster removed
if {[info exists ::env(SPARE_BAD_CLUSTER)]} {
  set prefix $::env(SPARE_BAD_CLUSTER)
  set tie_nets {}
  foreach net [$block getNets] {
    if {[string match "${prefix}_tie*_net" [$net getName]]} {
      $net setDoNotTouch 0
      lappend tie_nets $net
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match "${prefix}_*" [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net $tie_nets {
    odb::dbNet_destroy $net
  }
  if {$removed == 0} {
    utl::error FLW 960 "no instance of cluster $prefix"
  }
  puts "cluster $prefix removed: $removed instances, [llength $tie_nets] tie nets"
}

# One spare input left open
if {[info exists ::env(SPARE_BAD_PIN)]} {
  lassign [split $::env(SPARE_BAD_PIN) /] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    utl::error FLW 961 "$::env(SPARE_BAD_PIN) is not a connected pin"
  }
  set iterm     [$inst findITerm $pin]
  set net       [$iterm getNet]
  set inst_flag [$inst isDoNotTouch]
  set net_flag  [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $inst_flag
  $net setDoNotTouch $net_flag
  puts "$::env(SPARE_BAD_PIN) disconnected from [$net getName]"
}

write_db $::env(SPARE_BAD_OUT)
