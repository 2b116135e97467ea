# -----------------------------------------------------------------------------
# model.tcl : Liberty timing model of uic_top, one mode and corner
# -----------------------------------------------------------------------------
set started [clock milliseconds]
set mode    $::env(MODEL_MODE)
set corner  $::env(MODEL_CORNER)
set lib     $::env(MODEL_LIB)
set name    uic_top_${mode}_$corner
set work    [file join [file dirname $lib] work $name]
set exempt  $::env(MODEL_EXEMPT)

proc report {args} {
  puts "model: [join $args { }]"
}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

foreach file [concat $::env(MODEL_LIBS) $::env(MODEL_DB) $::env(MODEL_SPEF) $::env(MODEL_SDC)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
file delete $lib
file mkdir [file dirname $work]

# -----------------------------------------------------------------------------
# Design and parasitics of one corner
# -----------------------------------------------------------------------------
foreach file $::env(MODEL_LIBS) {
  read_liberty $file
}
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The resolved SDC is read without drivers, port delays and generated
# clocks. write_timing_model counts a clock port's driver into every arc,
# sets its own port delays, and makes no arc against a clock that is created
# on an inner pin. The shift clocks and scan_clk_out are therefore left out,
# and the core clock is propagated through the root gates in their place.
set file [open $::env(MODEL_SDC)]
set commands [split [regsub -all {\\\n\s*} [read $file] " "] \n]
close $file

set generated {}
set forwarded {}
foreach line $commands {
  if {[regexp {^create_generated_clock .*-name (\S+)} $line -> clock]} {
    lappend generated $clock
    if {[regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} {
      lappend forwarded $port
    }
  }
}

set kept {}
set drivers {}
set loads [dict create]
set held {}
foreach line $commands {
  set words [split [string map {\{ " " \} " " \[ " " \] " "} $line]]
  if {[regexp {^set_driving_cell } $line]} {
    lappend drivers $line
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay|create_generated_clock) } $line]} {
    continue
  }
  set named 0
  foreach clock $generated {
    if {$clock in $words} {
      set named 1
    }
  }
  if {$named} {
    continue
  }
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} $line -> value port]} {
    dict set loads $port $value
  }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> ports]} {
    lappend held {*}$ports
  }
  lappend kept $line
}
set file [open $work.sdc w]
puts $file [join $kept \n]
close $file
report constraints $::env(MODEL_SDC) kept [llength $kept] of [llength $commands] lines, \
  generated clocks left out [join $generated ,]

read_sdc $work.sdc
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into the arcs
set_clock_latency -source 0 [all_clocks]

set clock_port [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![llength [get_ports -quiet [get_full_name $sources]]]} {
    error "clock [get_name $clock] is not created on one port"
  }
  dict set clock_port [get_full_name $sources] [get_name $clock]
}
report clocks [join [lmap {port clock} $clock_port { string cat $clock=$port }] ,]

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
write_timing_model -library_name $name $work.raw.lib

set file [open $work.raw.lib]
set lines [split [read $file] \n]
close $file

# Timing groups, each as pin, related pin and type
set groups {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} {
    set related ""
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    lappend groups [list $pin $related $type]
  }
}

# -----------------------------------------------------------------------------
# Setup and hold with derates and drivers
# -----------------------------------------------------------------------------
# write_timing_model leaves the SDC's derates out of every arc. A delay arc
# gets them again from the timer that reads the model, but a setup or hold
# value does not, and the block's clock latency of several ns would lose its
# 5% there. Each setup and hold value is therefore measured again here, with
# the derates on and every port driven as the SDC drives it, as data arrival
# minus capture clock arrival plus the library check. model_lib.tcl then
# takes out what the drivers add at the model's own pins.
foreach line $drivers {
  eval $line
}

# write_timing_model takes the ports' loads off and back on, after which the
# output nets are timed with less capacitance than the SPEF and SDC give.
# The parasitics are read again to have them whole.
read_spef $::env(MODEL_SPEF)

proc check_values {port clock} {
  set found [dict create]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
                  -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set data [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set value [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
        set key ${check}_$edge,$rf
        if {![dict exists $found $key] || $value > [dict get $found $key]} {
          dict set found $key $value
        }
      }
    }
  }
  return $found
}

set checks [dict create]
dict for {port clock} $clock_port {
  set inputs {}
  foreach group $groups {
    lassign $group pin related type
    if {$related eq $port && [regexp {^(setup|hold)_} $type] && $pin ni $exempt} {
      lappend inputs $pin
    }
  }
  set inputs [lsort -unique $inputs]
  if {![llength $inputs]} {
    continue
  }
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $inputs]
  foreach input $inputs {
    dict for {key value} [check_values $input $clock] {
      lassign [split $key ,] type rf
      dict set checks $input,$port,$type,$rf [ns $value]
    }
  }
  unset_input_delay -clock [get_clocks $clock] [get_ports $inputs]
}

# -----------------------------------------------------------------------------
# Forwarded clocks
# -----------------------------------------------------------------------------
# write_timing_model gives a clock output both output edges on each clock
# edge, and the edge that the clock never drives gets a value that belongs to
# no path. Only the edges of the clock's own sense are kept, so that a
# generated clock traced through the model finds its latency.
set keep [dict create]
foreach port $forwarded {
  set driver [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "forwarded clock $port has [llength $driver] drivers"
  }
  set upright [expr {[get_property $driver arrival_max_rise] < [get_property $driver arrival_max_fall]}]
  dict set keep $port rising_edge  [expr {$upright ? "rise" : "fall"}]
  dict set keep $port falling_edge [expr {$upright ? "fall" : "rise"}]
  report forwarded clock $port [expr {$upright ? "upright" : "inverted"}]
}

# -----------------------------------------------------------------------------
# Clock-to-output at the specified load
# -----------------------------------------------------------------------------
# write_timing_model rebuilds an output's table from its driver cell and a
# lumped load, which leaves out the wire between driver and pin. The arrival
# at the pin is measured here without derates at the SDC's load, and
# model_lib.tcl shifts each table to it.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

set arrivals [dict create]
dict for {port clock} $clock_port {
  set outputs {}
  foreach group $groups {
    lassign $group pin related type
    if {$related eq $port && $type in {rising_edge falling_edge}} {
      lappend outputs $pin
    }
  }
  set outputs [lsort -unique $outputs]
  if {![llength $outputs]} {
    continue
  }
  lassign [[sta::find_clock $clock] waveform] rise fall
  set_output_delay 0 -clock [get_clocks $clock] [get_ports $outputs]
  foreach output $outputs {
    foreach {type from edge} [list rising_edge rise $rise falling_edge fall $fall] {
      foreach rf [expr {[dict exists $keep $output] ? [dict get $keep $output $type] : {rise fall}}] {
        set ends [find_timing_paths -${from}_from [get_clocks $clock] -${rf}_to [get_ports $output] -path_delay max]
        if {[llength $ends]} {
          dict set arrivals $output,$port,$type,$rf [ns [expr {[[lindex $ends 0] data_arrival_time] - $edge}]]
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Values and ports for model_lib.tcl
# -----------------------------------------------------------------------------
set environment {}
foreach line $kept {
  if {[regexp {^(create_clock|set_timing_derate) } $line]} {
    lappend environment $line
  }
}

set inputs {}
set outputs {}
foreach object [all_inputs] {
  lappend inputs [get_full_name $object]
}
foreach object [all_outputs] {
  lappend outputs [get_full_name $object]
}

set file [open $work.values.tcl w]
foreach variable {checks arrivals loads keep clock_port held forwarded drivers environment inputs outputs} {
  puts $file [list set $variable [set $variable]]
}
close $file
report measured [dict size $checks] setup and hold values, [dict size $arrivals] output arrivals, \
  [expr {([clock milliseconds] - $started) / 1000}] s
