# -----------------------------------------------------------------------------
# flat_timing.tcl : flat slack of top and lanes, one mode and corner
# -----------------------------------------------------------------------------
# flat_timing.py reads the tab-separated lines that start with FLAT. Any other
# line the timer prints, a warning above all, fails the session there.
namespace eval flat {
  variable mode    $::env(FLAT_MODE)
  variable corner  $::env(FLAT_CORNER)
  variable out     $::env(FLAT_OUT)
  variable count   $::env(FLAT_PATHS)
  variable top     $::env(FLAT_TOP_MODULE)
  variable lane    $::env(FLAT_LANE_MODULE)
  variable started [clock milliseconds]
  variable periods {}
}

proc flat::emit {args} {
  puts "FLAT\t[join $args \t]"
}

proc flat::ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# Runs a command with its output caught and returns its result and output.
# Warning 1010 (no common period of two clocks) is noted here and judged at
# the end. Every other warning or error line is passed on.
proc flat::run {script} {
  variable periods
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^Warning 1010: No common period was found between clocks (\S+) and (\S+)\.$} $line -> a b]} {
      dict set periods [list $a $b] 1
    } elseif {[regexp {^(Warning|Error)} $line]} {
      puts $line
    } else {
      lappend kept $line
    }
  }
  if {$failed} {
    error $result
  }
  return [list $result [join $kept \n]]
}

# Level of each pin on the path, repeats folded: "top > u_lane2 > top"
proc flat::route {path_end} {
  variable lane_names
  set levels {}
  foreach point [get_property $path_end points] {
    set name  [get_full_name [get_property $point pin]]
    set level top
    foreach instance $lane_names {
      if {[string match "$instance/*" $name]} {
        set level $instance
        break
      }
    }
    if {[lindex $levels end] ne $level} {
      lappend levels $level
    }
  }
  join $levels " > "
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set flat::inputs [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) $::env(FLAT_SDC)]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  lappend flat::inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)
}
foreach flat::file $flat::inputs {
  if {![file readable $flat::file]} {
    error "missing input $flat::file"
  }
}
file mkdir $flat::out

foreach flat::file $::env(FLAT_LIBS) {
  read_liberty $flat::file
}

# -----------------------------------------------------------------------------
# Netlists, lanes linked into the top
# -----------------------------------------------------------------------------
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $flat::top

set flat::lanes [get_cells -quiet -filter "ref_name == $flat::lane" *]
set flat::lane_names [lmap flat::item $flat::lanes { get_full_name $flat::item }]
if {![llength $flat::lanes]} {
  error "no instance of $flat::lane in $flat::top"
}
foreach flat::instance $flat::lanes {
  if {![get_property $flat::instance is_hierarchical]} {
    error "[get_full_name $flat::instance] is not linked to the netlist of $flat::lane"
  }
}

# A leaf cell without Liberty would drop every path through it
set flat::leaves 0
set flat::unmapped {}
foreach flat::instance [get_cells -hierarchical *] {
  if {[get_property $flat::instance is_hierarchical]} continue
  incr flat::leaves
  if {[$flat::instance liberty_cell] eq "NULL"} {
    lappend flat::unmapped [get_full_name $flat::instance]
  }
}
if {[llength $flat::unmapped]} {
  error "[llength $flat::unmapped] cells have no Liberty, first [lindex $flat::unmapped 0]"
}
flat::emit design $flat::top lanes [join $flat::lane_names ,] cells $flat::leaves

# -----------------------------------------------------------------------------
# Parasitics, the lane's file once per instance
# -----------------------------------------------------------------------------
# Both levels are flattened inside, so their names hold slashes. The timer
# keeps / as its divider, which finds those names whether the SPEF declares
# / or | (as the sign-off extraction does).
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach flat::instance $flat::lane_names {
    read_spef -path $flat::instance $::env(FLAT_LANE_SPEF)
  }
  lassign [flat::run { report_parasitic_annotation -report_unannotated }] -> flat::text
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $flat::text \
          -> flat::bare flat::listed flat::partial]} {
    error "annotation report not understood: [string range $flat::text 0 200]"
  }

  # CTS dummy loads (clkload) leave their outputs unconnected, so nothing is
  # extracted there and nothing is timed through them
  set flat::unloaded 0
  foreach flat::name [split [string trim $flat::listed] \n] {
    set flat::name [string trim $flat::name]
    set flat::pin  [get_pins -quiet $flat::name]
    if {![llength $flat::pin]} {
      set flat::pin [get_ports -quiet $flat::name]
    }
    if {![llength $flat::pin]} continue
    set flat::net [get_nets -quiet -of_objects $flat::pin]
    if {$flat::net eq "NULL" || $flat::net eq "" ||
        ![llength [concat [get_pins -quiet -of_objects $flat::net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $flat::net -filter "direction == output"]]]} {
      incr flat::unloaded
    }
  }
  flat::emit parasitics annotated unannotated [expr {$flat::bare - $flat::unloaded}] partial $flat::partial \
    unloaded $flat::unloaded
} else {
  flat::emit parasitics none
}

# -----------------------------------------------------------------------------
# Constraints of the mode
# -----------------------------------------------------------------------------
# With a built tree, the port budgets of the SDC count from the propagated
# mean arrival. The timer here has no database, so SRAM clock pins and the
# lanes' registers are part of that mean.
set flat::propagated [expr {!$::env(FLAT_IDEAL_CLOCKS)}]
if {$flat::propagated} {
  set ::clock_tree_built 1
}

foreach flat::file $::env(FLAT_SDC) {
  read_sdc $flat::file
}

if {$flat::propagated} {
  foreach flat::clock [all_clocks] {
    if {![$flat::clock is_virtual]} {
      set_propagated_clock $flat::clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
flat::emit clocks [expr {$flat::propagated ? "propagated" : "ideal"}] [llength [all_clocks]]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
# Endpoints are counted against the check's target as printed, to the
# picosecond, the way flat_timing.py judges the worst slack
foreach {flat::side flat::check flat::target} [list max setup 0 min hold $::env(FLAT_HOLD_TARGET)] {
  lassign [flat::run { sta::worst_slack_cmd $flat::side }] flat::worst
  if {abs($flat::worst) > 1e20} {
    error "no $flat::check path is constrained"
  }
  lassign [flat::run { sta::total_negative_slack_cmd $flat::side }] flat::total

  lassign [flat::run {
    find_timing_paths -path_delay $flat::side -slack_max $flat::target -sort_by_slack \
      -group_path_count [sta::endpoint_count] -endpoint_path_count 1
  }] flat::ends
  set flat::short {}
  foreach flat::end $flat::ends {
    if {[format %.3f [get_property $flat::end slack]] < $flat::target} {
      dict set flat::short [get_full_name [get_property $flat::end endpoint]] 1
    }
  }
  flat::emit slack $flat::check wns [flat::ns $flat::worst] tns [flat::ns $flat::total] \
    failing [dict size $flat::short]

  lassign [flat::run { find_timing_paths -path_delay $flat::side -sort_by_slack -group_path_count 1 }] flat::ends
  set flat::end [lindex [lsort -real -index 0 [lmap flat::item $flat::ends { list [get_property $flat::item slack] $flat::item }]] 0 1]
  flat::emit worst $flat::check [format %.3f [get_property $flat::end slack]] [flat::route $flat::end] \
    [get_full_name [get_property $flat::end startpoint]] [get_full_name [get_property $flat::end endpoint]]
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------
# A port that carries a generated clock (scan_clk_out) is a clock source, not
# a data endpoint. The timer also lists endpoints whose only data comes from
# an unclocked reset port, although set_max_delay bounds that path. Both are
# reported apart and left out of the count.
set flat::loose {}
set flat::clock_ports {}
set flat::bounded {}
lassign [flat::run { sta::check_timing_cmd 0 0 0 0 1 0 0 }] flat::findings
foreach flat::finding $flat::findings {
  foreach flat::name [lrange $flat::finding 1 end] {
    set flat::port [get_ports -quiet $flat::name]
    if {[llength $flat::port] && [sta::is_clock_src [sta::get_port_pin $flat::port]]} {
      lappend flat::clock_ports $flat::name
      continue
    }
    set flat::pin [expr {[llength $flat::port] ? $flat::port : [get_pins -quiet $flat::name]}]
    set flat::ends {}
    if {[llength $flat::pin]} {
      lassign [flat::run { find_timing_paths -to $flat::pin -path_delay max }] flat::ends
    }
    if {[llength $flat::ends]} {
      lappend flat::bounded $flat::name
    } else {
      lappend flat::loose $flat::name
    }
  }
}
flat::emit unconstrained [llength $flat::loose] clock_ports [llength $flat::clock_ports] \
  bounded [llength $flat::bounded]
foreach flat::name $flat::loose {
  flat::emit endpoint unconstrained $flat::name
}
foreach flat::name $flat::clock_ports {
  flat::emit endpoint clock_port $flat::name
}
foreach flat::name $flat::bounded {
  flat::emit endpoint bounded $flat::name
}

# -----------------------------------------------------------------------------
# Paths across a lane boundary
# -----------------------------------------------------------------------------
# The worst paths into and out of each lane instance. A path that passes
# through a lane counts in both directions.
set flat::boundary [get_pins -of_objects $flat::lanes]
set flat::report "Flat timing, mode $flat::mode, corner $flat::corner\n"

foreach {flat::side flat::check} {max setup min hold} {
  foreach flat::instance $flat::lanes {
    foreach {flat::direction flat::way} {input in output out} {
      set flat::pins [get_pins -of_objects $flat::instance -filter "direction == $flat::direction"]
      lassign [flat::run {
        find_timing_paths -through $flat::pins -path_delay $flat::side -sort_by_slack \
          -group_path_count $flat::count -endpoint_path_count 1
      }] flat::ends
      set flat::rank 0
      foreach flat::end [lrange $flat::ends 0 [expr {$flat::count - 1}]] {
        flat::emit crossing $flat::check [get_full_name $flat::instance] $flat::way [incr flat::rank] \
          [format %.3f [get_property $flat::end slack]] \
          [flat::route $flat::end] \
          [get_full_name [get_property $flat::end startpoint]] \
          [get_full_name [get_property $flat::end endpoint]]
      }
      if {!$flat::rank} {
        flat::emit crossing $flat::check [get_full_name $flat::instance] $flat::way none
      }
    }
  }

  lassign [flat::run {
    report_checks -through $flat::boundary -path_delay $flat::side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
  }] -> flat::text
  append flat::report "\nWorst $flat::check paths across a lane boundary, one per path group\n" $flat::text
  lassign [flat::run {
    report_checks -path_delay $flat::side -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }] -> flat::text
  append flat::report "\nWorst $flat::check paths, one per path group\n" $flat::text
}

set flat::channel [open $flat::out/paths.txt w]
puts $flat::channel $flat::report
close $flat::channel

# -----------------------------------------------------------------------------
# Clocks without a common period
# -----------------------------------------------------------------------------
# The timer then has no edge pair to time a path on. That is harmless only
# where every path between the two clocks is bounded by set_max_delay, as on
# the synchronized crossings of the SDCs, so any other path stops the run.
dict for {flat::pair -} $flat::periods {
  lassign $flat::pair flat::a flat::b
  foreach {flat::from flat::to} [list $flat::a $flat::b $flat::b $flat::a] {
    foreach flat::side {max min} {
      lassign [flat::run {
        find_timing_paths -from [get_clocks $flat::from] -to [get_clocks $flat::to] -path_delay $flat::side \
          -group_path_count 1 -endpoint_path_count 1
      }] flat::ends
      foreach flat::end $flat::ends {
        if {![$flat::end is_path_delay]} {
          error "clocks $flat::from and $flat::to have no common period, but\
                 [get_full_name [get_property $flat::end endpoint]] is timed on their edges"
        }
      }
    }
  }
  flat::emit note common_period $flat::a $flat::b
}

flat::emit end seconds [expr {([clock milliseconds] - $flat::started) / 1000}]
