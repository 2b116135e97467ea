# -----------------------------------------------------------------------------
# eco1_drc.tcl : router's design rule check around the ECO's nets
# -----------------------------------------------------------------------------
# The routing session saw the held nets as special wiring, so the routed
# nets are checked again against the real wiring here. Only markers that
# name a routed net count: the rest of the block has the checker's own
# markers of release 1.2, which sign-off reads as it does there.
read_db $::env(ECO1_DB)
set reports $::env(ECO1_REPORTS)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The checker names nets without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

set listed {}
set plain_listed {}
set stream [open $reports/eco1_nets.txt]
while {[gets $stream name] >= 0} {
  if {$name ne ""} {
    lappend listed $name
    lappend plain_listed [plain $name]
  }
}
close $stream

# The cells on the routed nets with 30 um around them, which holds their
# wiring and its detours
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {30 * $dbu}]
set report $reports/eco1_drc.rpt
file delete $reports/eco1_drc_neighbours.txt
drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
                       [expr {$y1 + $margin}]] -output_file $report

# Markers naming a routed net, and the held nets that they name with it
set count 0
set neighbours {}
set stream [open $report]
set type ""
while {[gets $stream line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line all type]} continue
  if {![regexp {srcs:(.*)$} $line all sources]} continue
  set names {}
  foreach source $sources {
    if {[string match net:* $source]} {
      lappend names [string range $source 4 end]
    }
  }
  set routed 0
  foreach name $names {
    if {[lsearch -exact $plain_listed [plain $name]] >= 0} {
      set routed 1
    }
  }
  if {!$routed} continue
  incr count
  puts "eco1_drc: $type: [join $names {, }]"
  foreach name $names {
    if {[lsearch -exact $plain_listed [plain $name]] >= 0} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 962 "eco1_drc: net $name of a marker not found"
    }
    if {[lsearch -exact $neighbours [$net getName]] < 0} {
      lappend neighbours [$net getName]
    }
  }
}
close $stream

set stream [open $reports/eco1_drc_neighbours.txt w]
foreach name $neighbours {
  puts $stream $name
}
close $stream
puts "eco1_drc: $count markers on the routed nets in [format %.0f [expr {($x1 - $x0) / $dbu}]] x\
  [format %.0f [expr {($y1 - $y0) / $dbu}]] um, [llength $neighbours] held nets named with them"
if {$count > 0} {
  exit 1
}
puts "eco1_drc: PASS"
