# -----------------------------------------------------------------------------
# model_check.tcl : port slack of the top or of its model, one mode and corner
# -----------------------------------------------------------------------------
# model_check.py reads the tab-separated lines that start with CHECK.
set task    $::env(CHECK_TASK)
set started [clock milliseconds]

proc emit {args} {
  puts "CHECK\t[join $args \t]"
}

proc ns {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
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
# Netlist: the final database with lanes and SRAMs by their Liberty
# -----------------------------------------------------------------------------
if {$task eq "netlist"} {
  read_db $::env(CHECK_DESIGN)
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  sta::worst_slack_cmd max
  foreach {clock pin} $::env(CHECK_REFERENCES) {
    set object [get_pins $pin]
    set arriving [lmap item [get_property $object clocks] { get_name $item }]
    if {$arriving ne [list $clock]} {
      error "reference pin $pin sees clocks {$arriving}, not $clock alone"
    }
    set edge [lindex [[sta::find_clock $clock] waveform] 0]
    emit reference $clock $pin \
      [format %.4f [expr {[get_property $object arrival_max_rise] - [sta::time_sta_ui $edge]}]] \
      [format %.4f [expr {[get_property $object arrival_min_rise] - [sta::time_sta_ui $edge]}]]
  }
}

# -----------------------------------------------------------------------------
# Model: one instance of the Liberty model in a wrapper
# -----------------------------------------------------------------------------
# The clock's arrival at the model's clock pins is measured with the port
# clocks alone, because the clocks made on those pins afterwards share them.
if {$task eq "model"} {
  read_verilog $::env(CHECK_DESIGN)
  link_design $::env(CHECK_TOP)
  source $::env(CHECK_CLOCKS)
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  foreach {clock pin} $::env(CHECK_CLOCK_PINS) {
    set object [get_pins $pin]
    set pin_late($clock)  [format %.4f [get_property $object arrival_max_rise]]
    set pin_early($clock) [format %.4f [get_property $object arrival_min_rise]]
    emit clock_pin $clock $pin $pin_late($clock) $pin_early($clock)
  }
  if {[info exists ::env(CHECK_DELAYS)]} {
    source $::env(CHECK_DELAYS)
    set_propagated_clock [all_clocks]
  }
}

if {$task eq "model" && ![info exists ::env(CHECK_DELAYS)]} {
  emit end [expr {([clock milliseconds] - $started) / 1000}]
  exit
}

# -----------------------------------------------------------------------------
# Worst slack of each port
# -----------------------------------------------------------------------------
# An input is timed on every path from it and an output on every path to it.
# The clocks at the far end of the worst paths are reported as well, since
# inside the model one clock pin carries every clock of its port. Each port
# is timed again without common clock path credit, which a model, having no
# clock tree, cannot give.
proc worst_end {object input side} {
  if {$input} {
    set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

foreach port $::env(CHECK_PORTS) {
  set object [get_ports $port]
  set input [expr {[get_property $object direction] eq "input"}]
  set fields [list port $port [expr {$input ? "in" : "out"}]]
  foreach side {max min} {
    set worst [worst_end $object $input $side]
    if {$worst eq ""} {
      lappend fields none - -
      continue
    }
    set far [get_property $worst [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
    lappend fields [ns [$worst slack]] [get_name $far] \
      [get_full_name [get_property $worst [expr {$input ? "endpoint" : "startpoint"}]]]
  }
  set results($port) $fields
}

set sta_crpr_enabled 0
foreach port $::env(CHECK_PORTS) {
  set object [get_ports $port]
  set input [expr {[get_property $object direction] eq "input"}]
  set fields $results($port)
  foreach side {max min} {
    set worst [worst_end $object $input $side]
    lappend fields [expr {$worst eq "" ? "none" : [ns [$worst slack]]}]
  }
  emit {*}$fields
}

emit end [expr {([clock milliseconds] - $started) / 1000}]
