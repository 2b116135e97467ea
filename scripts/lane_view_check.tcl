# -----------------------------------------------------------------------------
# lane_view_check.tcl : lane port timing, routed or through its view
# -----------------------------------------------------------------------------
# lane_view_check.py reads the tab-separated lines that start with CHECK.
set task    $::env(CHECK_TASK)
set started [clock milliseconds]

proc emit {args} {
  puts "CHECK\t[join $args \t]"
}

proc ns {seconds} {
  format %.5f [sta::time_sta_ui $seconds]
}

proc pf {farads} {
  format %.6f [sta::capacitance_sta_ui $farads]
}

# The sign-off's SPEF files name their own hierarchy divider
proc read_parasitics {file} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_DESIGN) $::env(CHECK_SDC) $::env(CHECK_SPEF)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}

# -----------------------------------------------------------------------------
# Top: slew and load at every lane pin
# -----------------------------------------------------------------------------
# The top is read as sign-off reads it: the final database, the corner's
# parasitics, the mode's SDC on the built clock tree, propagated clocks and
# on-chip variation. Its derates are passed on to the view's session.
if {$task eq "top"} {
  read_db $::env(CHECK_DESIGN)
  read_parasitics $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation

  write_sdc -no_timestamp -digits 6 $::env(CHECK_WORK)/top.sdc
  set file [open $::env(CHECK_WORK)/top.sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_timing_derate } $line]} {
      emit derate $line
    }
  }
  close $file

  sta::worst_slack_cmd max
  set scene [sta::cmd_scene]
  foreach instance $::env(CHECK_INSTANCES) {
    set pins [get_pins -quiet $instance/*]
    if {![llength $pins]} {
      error "no instance $instance"
    }
    foreach pin $pins {
      set name [string range [get_full_name $pin] [string length $instance/] end]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [$pin liberty_port] eq "NULL"} {
        continue
      }
      switch [get_property $pin direction] {
        input {
          emit slew $instance $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
        }
        output {
          set own [[$pin liberty_port] capacitance $scene max]
          emit load $instance $name [pf [expr {[$net capacitance $scene max] - $own}]]
        }
      }
    }
  }
  emit end [expr {([clock milliseconds] - $started) / 1000}]
  exit
}

# -----------------------------------------------------------------------------
# Lane: the routed database with the corner's parasitics
# -----------------------------------------------------------------------------
# The lane's SDC is read without its driving cells, since the ports get the
# top's slews instead. The clock is left ideal while the SDC is read, so
# that its port delays carry no reference pin and can be replaced below.
if {$task eq "lane"} {
  read_db $::env(CHECK_DESIGN)
  read_parasitics $::env(CHECK_SPEF)
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  source $::env(CHECK_SDC)
  rename set_driving_cell ""
  rename sdc_set_driving_cell set_driving_cell
}

# -----------------------------------------------------------------------------
# View: one lane instance in a wrapper, with the top's clock and derates
# -----------------------------------------------------------------------------
if {$task eq "view"} {
  read_verilog $::env(CHECK_DESIGN)
  link_design $::env(CHECK_TOP)
  source $::env(CHECK_CLOCK)
}

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "[llength $clocks] clocks, the lane has one"
}
set clock      [lindex $clocks 0]
set clock_port [get_full_name [get_property $clock sources]]
set_propagated_clock $clock
set_clock_latency -source 0 $clock
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
emit clock [get_name $clock] $clock_port [ns [$clock period]]

set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ne $clock_port} {
    lappend inputs $name
  }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]
set_input_delay  0 -clock $clock [get_ports $inputs]
set_output_delay 0 -clock $clock [get_ports $outputs]

# Loads of one lane instance in the top. Each instance gets a session of its
# own, because a load set after the first timing does not reach the
# parasitics that were already reduced. Slews may change between timings.
set place $::env(CHECK_PLACE)
source $::env(CHECK_LOADS)

# -----------------------------------------------------------------------------
# Setup, hold and clock-to-output of every port
# -----------------------------------------------------------------------------
# Setup and hold are the data arrival minus the capture clock's arrival plus
# the library check, the worst over the registers that the input reaches,
# as the lane's own views are measured. A path from an input to an output is
# a feedthrough, which the view has no arc for. Clock-to-output is the
# latest and earliest arrival at the output after the clock's rising edge,
# clock tree included. The output transition is the port's late slew under
# the same clock slew and load, reported with the pin that drives the port.
lassign [$clock waveform] rise

proc measure {step} {
  global clock inputs outputs place rise
  foreach input $inputs {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from [get_ports $input] -to $clock -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 1]
        set worst [dict create]
        foreach end $ends {
          if {[$end is_output_delay]} {
            emit through $place $input [get_full_name [$end pin]]
            continue
          }
          set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          set data [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set value [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
          if {![dict exists $worst $edge] || $value > [lindex [dict get $worst $edge] 0]} {
            dict set worst $edge [list $value [get_full_name [$end pin]]]
          }
        }
        dict for {edge found} $worst {
          lassign $found value pin
          emit value $step $place $input ${check}_$rf $edge [ns $value] $pin
        }
      }
    }
  }

  foreach output $outputs {
    foreach side {max min} {
      foreach rf {rise fall} {
        set ends [find_timing_paths -rise_from $clock -${rf}_to [get_ports $output] -path_delay $side]
        if {[llength $ends]} {
          set end [lindex $ends 0]
          emit value $step $place $output out_${side}_$rf rising [ns [expr {[$end data_arrival_time] - $rise}]] \
            [get_full_name [get_property $end startpoint]]
          if {$side eq "max"} {
            set driver [lindex [[$end path] pins] 1]
            emit value $step $place $output transition_$rf rising \
              [format %.5f [get_property [get_ports $output] slew_max_$rf]] [get_full_name $driver]
          }
        }
      }
    }
  }
}

# The lane is timed at ideal input slews as well, which tells the part of
# a difference that no view with scalar checks can follow.
foreach {step file} $::env(CHECK_STEPS) {
  source $file
  measure $step
}

emit end [expr {([clock milliseconds] - $started) / 1000}]
