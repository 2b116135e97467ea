# -----------------------------------------------------------------------------
# synth_booth.tcl : radix-4 Booth multipliers ahead of the first coarse pass
# -----------------------------------------------------------------------------
# The hierarchical synthesis runs alumacc in its first coarse pass, and that
# turns every product into a multiply-accumulate cell which booth no longer
# reads. The multipliers are therefore mapped here, on the canonical design,
# after the same width reduction that the coarse pass would do.

# Coarse steps up to the multipliers
yosys proc
opt_expr
opt_clean
opt -nodffe -nosdff
wreduce
peepopt
opt_clean

# Booth mapping
proc booth_count {} {
  set cells [string trim [tee -q -s result.string select -list t:\$mul]]
  if { $cells eq "" } {
    return [list]
  }
  return [split $cells "\n"]
}

set multipliers [booth_count]
set per_module [dict create]
foreach cell $multipliers {
  set module [lindex [split $cell "/"] 0]
  dict incr per_module $module
}

booth

set left [booth_count]
set mapped [expr { [llength $multipliers] - [llength $left] }]
foreach {module count} [dict get $per_module] {
  puts "booth: $count in $module"
}
puts "booth: $mapped multipliers mapped, [llength $left] left"

# A count short of the plan means the arithmetic was left to the gate arrays
if { $mapped != $::env(SYNTH_BOOTH_COUNT) || [llength $left] != 0 } {
  error "booth: $mapped multipliers mapped, $::env(SYNTH_BOOTH_COUNT) expected"
}
