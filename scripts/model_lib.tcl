# -----------------------------------------------------------------------------
# model_lib.tcl : final Liberty of a uic_top model, values at its own pins
# -----------------------------------------------------------------------------
set started [clock milliseconds]
set lib     $::env(MODEL_LIB)
set name    uic_top_$::env(MODEL_MODE)_$::env(MODEL_CORNER)
set work    [file join [file dirname $lib] work $name]
set exempt  $::env(MODEL_EXEMPT)

proc report {args} {
  puts "model: [join $args { }]"
}

foreach file [list $work.raw.lib $work.values.tcl] {
  if {![file readable $file]} {
    error "missing input $file, written by model.tcl"
  }
}
source $work.values.tcl

set file [open $work.raw.lib]
set lines [split [read $file] \n]
close $file

# -----------------------------------------------------------------------------
# RC corner of the parasitics
# -----------------------------------------------------------------------------
# model.mk reads it from the SPEF's header. The library comment keeps it, so
# that a check can refuse parasitics of another corner.
if {![info exists ::env(MODEL_RC)] || ![regexp {^RC corner \w+, C_UNIT \S+ PF} $::env(MODEL_RC)]} {
  error "no RC corner of the parasitics in MODEL_RC"
}
set noted 0
set lines [lmap line $lines {
  if {!$noted && [regexp {^(\s*comment\s*:\s*)"[^"]*"\s*;} $line -> head]} {
    set line "$head\"$::env(MODEL_RC)\";"
    incr noted
  }
  set line
}]
if {!$noted} {
  error "no library comment in $work.raw.lib"
}
report $::env(MODEL_RC)

# -----------------------------------------------------------------------------
# Pins of the model
# -----------------------------------------------------------------------------
# A timer that reads the model adds the driver's delay into the model's pin
# capacitance to every arrival at a pin. The measured values hold the
# drivers' delays into the block's own nets instead, so each pin's arrival
# is measured here on the model alone, with the SDC's drivers and derates,
# and taken out of the values.
set ranges [dict create]
set buses [dict create]
set type ""
foreach line $lines {
  regexp {^\s*type\s*\("?([^")]+)"?\)} $line -> type
  if {[regexp {^\s*bit_from\s*:\s*(\d+)} $line -> from]} {
    dict set ranges $type from $from
  }
  if {[regexp {^\s*bit_to\s*:\s*(\d+)} $line -> to]} {
    dict set ranges $type to $to
  }
  if {[regexp {^\s*bus\s*\("([^"]+)"\)} $line -> bus]} {
    dict set buses $bus ""
  }
  if {[regexp {^\s*bus_type\s*:\s*"?([^";]+)"?\s*;} $line -> bus_type]} {
    dict set buses $bus $bus_type
  }
}

proc wrapper_port {pin} {
  string map {[ _ ] ""} $pin
}

set declared {}
set connected [dict create]
foreach pin $inputs {
  lappend declared "  input [wrapper_port $pin];"
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
    dict set connected $bus $bit [wrapper_port $pin]
  } else {
    dict set connected $pin "" [wrapper_port $pin]
  }
}
set connections {}
dict for {port bits} $connected {
  if {[dict exists $buses $port]} {
    set range [dict get $ranges [dict get $buses $port]]
    set from [dict get $range from]
    set to [dict get $range to]
    set step [expr {$from > $to ? -1 : 1}]
    set wires {}
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
      lappend wires [expr {[dict exists $bits $bit] ? [dict get $bits $bit] : "1'b0"}]
    }
    lappend connections "    .$port\({[join $wires {, }]}\)"
  } else {
    lappend connections "    .$port\([dict get $bits {}]\)"
  }
}
set file [open $work.pins.v w]
puts $file "module uic_top_pins ([join [lmap pin $inputs { wrapper_port $pin }] {, }]);"
puts $file [join $declared \n]
puts $file "  uic_top u_model (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file

foreach file $::env(MODEL_LIBS) {
  read_liberty $file
}
read_liberty $work.raw.lib
read_verilog $work.pins.v
link_design uic_top_pins

foreach line $environment {
  eval $line
}
foreach line $drivers {
  if {[regexp {^(.*)\[get_ports \{([^\}]+)\}\]\s*$} $line -> command port]} {
    eval "$command \[get_ports [wrapper_port $port]\]"
  }
}
set_propagated_clock [all_clocks]
set data_inputs {}
foreach pin $inputs {
  if {![dict exists $clock_port $pin]} {
    lappend data_inputs [wrapper_port $pin]
  }
}
set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $data_inputs]
sta::worst_slack_cmd max

proc pin_arrival {pin side rf edge} {
  expr {[get_property [get_pins u_model/$pin] arrival_${side}_$rf] - $edge}
}

set arrival [dict create]
foreach pin $inputs {
  set edges {0.0 0.0}
  if {[dict exists $clock_port $pin]} {
    set edges [lmap time [[sta::find_clock [dict get $clock_port $pin]] waveform] { sta::time_sta_ui $time }]
  }
  foreach rf {rise fall} edge $edges {
    foreach side {max min} {
      dict set arrival $pin,$side,$rf [pin_arrival $pin $side $rf $edge]
    }
  }
}
set_timing_derate -early 1.0
set_timing_derate -late  1.0
dict for {pin clock} $clock_port {
  set edges [lmap time [[sta::find_clock $clock] waveform] { sta::time_sta_ui $time }]
  foreach rf {rise fall} edge $edges {
    dict set arrival $pin,nominal,$rf [pin_arrival $pin max $rf $edge]
  }
}
report pin arrivals [join [lmap {pin clock} $clock_port {
  format "%s %.3f" $pin [dict get $arrival $pin,max,rise]
}] {, }] ns

# -----------------------------------------------------------------------------
# Forwarded clocks
# -----------------------------------------------------------------------------
# Only the output edges of the clock's own sense are kept, see model.tcl.
dict for {port senses} $keep {
  set trimmed {}
  set pin ""
  set type ""
  set skip -1
  set depth 0
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} {
      set type ""
    }
    regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
    if {$skip < 0 && $pin eq $port && $type in {rising_edge falling_edge}
        && [regexp {^\s*(?:cell_(rise|fall)|(rise|fall)_transition)\s*\(} $line -> delay slew]
        && "$delay$slew" ne [dict get $senses $type]} {
      set skip $depth
      incr removed
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$skip >= 0} {
      if {$depth <= $skip} {
        set skip -1
      }
      continue
    }
    lappend trimmed $line
  }
  set lines $trimmed
  report forwarded clock $port, $removed tables removed
}

# -----------------------------------------------------------------------------
# Setup, hold and clock-to-output values
# -----------------------------------------------------------------------------
# An output pin's capacitance is the block's own net, which a timer adds to
# the external load, so each table is met at the SDC's load plus that.
proc table_at {axis values load} {
  set axis [lmap value [split $axis ,] { string trim $value }]
  set values [lmap value [split $values ,] { string trim $value }]
  set last [expr {[llength $axis] - 1}]
  set index 0
  while {$index < $last - 1 && $load > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  set x0 [lindex $axis $index]
  set x1 [lindex $axis [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

set changed {}
set checked 0
set shifts {}
set pin ""
set related ""
set type ""
set table ""
set axis ""
foreach line $lines {
  if {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
    set own 0.0
  }
  regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;} $line -> own
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
  regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table
  regexp {^\s*index_1\s*\("([^"]+)"\)} $line -> axis
  if {![regexp {^(\s*values\s*\(")([^"]+)("\).*)$} $line -> head values tail]} {
    lappend changed $line
    continue
  }
  set edge [expr {[string match *falling* $type] ? "fall" : "rise"}]
  if {[regexp {^(setup|hold)_} $type -> check] && $pin ni $exempt} {
    set rf [lindex [split $table _] 0]
    set key $pin,$related,$type,$rf
    if {![dict exists $checks $key]} {
      error "no measured value for $key"
    }
    if {$check eq "setup"} {
      set value [expr {[dict get $checks $key] + [dict get $arrival $related,min,$edge] - [dict get $arrival $pin,max,$rf]}]
    } else {
      set value [expr {[dict get $checks $key] - [dict get $arrival $related,max,$edge] + [dict get $arrival $pin,min,$rf]}]
    }
    set line $head[format %.5f $value]$tail
    dict unset checks $key
    incr checked
  } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
    set key $pin,$related,$type,[lindex [split $table _] 1]
    if {![dict exists $arrivals $key]} {
      error "no arrival at the pin for $key"
    }
    set load [expr {$own + ([dict exists $loads $pin] ? [dict get $loads $pin] : 0.0)}]
    set target [expr {[dict get $arrivals $key] - [dict get $arrival $related,nominal,$edge]}]
    set shift [expr {$target - [table_at $axis $values $load]}]
    set line $head[join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }] ,]$tail
    lappend shifts $shift
  }
  lappend changed $line
}
if {[dict size $checks]} {
  error "measured values without an arc in the model: [join [dict keys $checks] { }]"
}
set lines $changed
set shifts [lsort -real $shifts]
report setup and hold values $checked, clock-to-output tables [llength $shifts] shifted by \
  [format %.3f [lindex $shifts 0]] to [format %.3f [lindex $shifts end]] ns

# -----------------------------------------------------------------------------
# Arcs of every port
# -----------------------------------------------------------------------------
set arcs [dict create]
set clocked [dict create]
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} {
    dict set arcs $pin 0
  } elseif {$pin ne "" && [regexp {^\s*timing\s*\(} $line]} {
    dict incr arcs $pin
  } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
    dict set clocked $pin 1
  }
}

set missing {}
set file [open $work.ports w]
puts $file [format "%-20s %-9s %6s  %s" port direction groups class]
foreach port [lsort -dictionary [concat $inputs $outputs]] {
  set direction [expr {$port in $inputs ? "input" : "output"}]
  set count [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : 0}]
  if {[dict exists $clock_port $port]} {
    set class "clock [dict get $clock_port $port]"
    if {![dict exists $clocked $port] || !$count} {
      lappend missing $port
    }
  } elseif {$port in $exempt} {
    set class "clock or reset, not required"
  } elseif {$port in $held} {
    set class "held by set_case_analysis"
  } else {
    set class [expr {$port in $forwarded ? "forwarded clock" : "signal"}]
    if {!$count} {
      lappend missing $port
    }
  }
  puts $file [format "%-20s %-9s %6d  %s" $port $direction $count $class]
}
close $file
report ports [llength [concat $inputs $outputs]], listed in $work.ports

if {[llength $missing]} {
  error "[llength $missing] ports have no timing group in $name: [join $missing { }]"
}

set file [open $lib w]
puts -nonewline $file [join $lines \n]
close $file
report written $lib, [file size $lib] bytes, [expr {([clock milliseconds] - $started) / 1000}] s
