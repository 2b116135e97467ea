# -----------------------------------------------------------------------------
# lane_views.tcl : one corner's Liberty view of the lane for hand-off
# -----------------------------------------------------------------------------
set corner $::env(LANE_CORNER)
set out    $::env(LANE_VIEWS)
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist

set libs(slow) [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
set libs(fast) [list $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]
set libs(typ)  [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib]

foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $::env(LANE_DB)

# The views are written without driving cells, since write_timing_model
# would count the clock port's driver into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(LANE_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# Each view reads the parasitics of its own corner: maximum RC at slow,
# minimum at fast, nominal at typical, told by the file's header
set spef $::env(LANE_SPEF)
exec python3 scripts/rc_corner.py --corner $corner $spef
source $kit/setRC.tcl
read_spef $spef
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into the arcs
set_clock_latency -source 0 [all_clocks]
set lib $out/uic_lane_$corner.lib
write_timing_model -library_name uic_lane_$corner $lib.raw

# -----------------------------------------------------------------------------
# Arcs at the slews and loads that the top gives
# -----------------------------------------------------------------------------
# write_timing_model gives scalar setup and hold values at ideal slews, and
# rebuilds each output's table from its driver and a lumped load, which
# leaves out the wire to the pin. In the top a lane input sees up to 1.5 ns
# of slew across the channels and an output up to 0.37 pF (run T13b), where
# those values were off by up to 0.42 ns. Every arc is therefore measured
# again on the routed lane over a grid of clock slew and data slew or load,
# and written as a table. Setup and hold carry the lane's 5% derates, since
# the top's constraints derate delay arcs only. Delay arcs are measured
# without derates, which the top applies to them (design review A5).
set file [open $lib.raw]
set lines [split [read $file] \n]
close $file

set clock_slews {0.01 0.1 0.2 0.3 0.45 0.6}
set data_slews  {0.01 0.2 0.45 0.8 1.3 2.0}
set loads       {0.001 0.025 0.05 0.1 0.15 0.2 0.3 0.4 0.5 0.6}
set inputs      {}
set outputs     {}
set pin ""
foreach line $lines {
  regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line]} {
    lappend inputs $pin
  }
  if {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
    lappend outputs $pin
  }
}
set inputs  [lsort -unique $inputs]
set outputs [lsort -unique $outputs]

set clock  [get_clocks core_clk]
set ns     {value {sta::time_sta_ui $value}}
set checks [dict create]
set delays [dict create]

# Setup and hold of each input, with the SDC's derates
set_input_delay 0 -clock $clock [get_ports $inputs]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  foreach data_slew $data_slews {
    set_input_transition $data_slew [get_ports $inputs]
    foreach input $inputs {
      foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach rf {rise fall} {
          set ends [find_timing_paths -${rf}_from [get_ports $input] -to $clock -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 1]
          set worst ""
          foreach end $ends {
            if {[[$end target_clk_edge] transition] ne "^"} {
              error "$input reaches a falling-edge register"
            }
            set data    [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set value [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
            if {$worst eq "" || $value > $worst} {
              set worst $value
            }
          }
          if {$worst ne ""} {
            dict lappend checks $input,$check,$rf [apply $ns $worst]
          }
        }
      }
    }
  }
}
unset_input_delay -clock $clock [get_ports $inputs]
set_input_transition 0 [get_ports $inputs]

# Clock-to-output and output slew of each output, without derates. The
# timer reduces a net's parasitics once, with the load that the port has at
# the first timing, and a later set_load does not reach the reduced net. The
# parasitics are therefore read again after each load is set.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_output_delay 0 -clock $clock [get_ports $outputs]
set load_index 0
foreach load $loads {
  set_load $load [get_ports $outputs]
  read_spef $spef
  set slew_index 0
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach output $outputs {
      foreach rf {rise fall} {
        set ends [find_timing_paths -rise_from $clock -${rf}_to [get_ports $output] -path_delay max]
        if {![llength $ends]} {
          error "no path from the clock to $output, $rf"
        }
        set measured($output,cell_$rf,$slew_index,$load_index) [apply $ns [[lindex $ends 0] data_arrival_time]]
        set measured($output,${rf}_transition,$slew_index,$load_index) \
          [get_property [get_ports $output] slew_max_$rf]
      }
    }
    incr slew_index
  }
  incr load_index
}

# rows by clock slew, columns by load
foreach output $outputs {
  foreach name {cell_rise cell_fall rise_transition fall_transition} {
    for {set row 0} {$row < [llength $clock_slews]} {incr row} {
      for {set column 0} {$column < [llength $loads]} {incr column} {
        dict lappend delays $output,$name $measured($output,$name,$row,$column)
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Tables written over the model's own
# -----------------------------------------------------------------------------
proc index {values} {
  join [lmap value $values {format %.5f $value}] ", "
}

proc table {indent name template rows columns values} {
  if {[llength $values] != [llength $rows] * [llength $columns]} {
    error "$name: [llength $values] values for a [llength $rows] by [llength $columns] table"
  }
  set text "$indent$name\($template\) \{\n"
  append text "$indent  index_1(\"[index $rows]\");\n"
  append text "$indent  index_2(\"[index $columns]\");\n"
  set lines {}
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set first [expr {$row * [llength $columns]}]
    lappend lines "\"[index [lrange $values $first [expr {$first + [llength $columns] - 1}]]]\""
  }
  append text "$indent  values([join $lines ", \\\n$indent         "]);\n"
  append text "$indent\}"
}

set templates "  lu_table_template(check_slews) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1(\"[index $clock_slews]\");
    index_2(\"[index $data_slews]\");
  }
  lu_table_template(clock_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[index $clock_slews]\");
    index_2(\"[index $loads]\");
  }"

set written {}
set pin ""
set type ""
set skip 0
set replaced 0
set zeroed 0
set templated 0
foreach line $lines {
  if {$skip} {
    if {[regexp {^\s*\}\s*$} $line]} {
      set skip 0
    }
    continue
  }
  if {[regexp {^\s*bus\s*\(} $line]} {
    set pin ""
  }
  regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type

  # An output's tables are indexed by the load outside the lane, and the
  # timer adds the pin's own capacitance to that load, so outputs carry none.
  if {$pin in $outputs && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
    lappend written "${indent}capacitance : 0.0000;"
    incr zeroed
    continue
  }

  if {[regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} \
         $line -> indent name]} {
    if {[regexp {^(setup|hold)_rising$} $type -> kind] && [string match *_constraint $name]} {
      set key $pin,$kind,[lindex [split $name _] 0]
      if {![dict exists $checks $key]} {
        error "no path from $pin for its $kind arc"
      }
      lappend written [table $indent $name check_slews $clock_slews $data_slews [dict get $checks $key]]
    } elseif {$type eq "rising_edge"} {
      lappend written [table $indent $name clock_load $clock_slews $loads [dict get $delays $pin,$name]]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      lappend written $line
      continue
    } else {
      error "$pin: $name of a $type arc is not measured"
    }
    incr replaced
    set skip [expr {![regexp {\}\s*$} $line]}]
    continue
  }
  lappend written $line
  if {!$templated && [regexp {^\s*lu_table_template\(} $line]} {
    set templated 1
    set written [lreplace $written end end]
    lappend written $templates $line
  }
}
# A value in the wrong unit (seconds counted as nanoseconds) crashed the
# top's repair_design, so every delay and transition is held to its range.
dict for {key values} $delays {
  foreach value $values {
    if {!($value > 0.0 && $value < 10.0)} {
      error "$key: $value ns is outside 0 to 10 ns"
    }
  }
}

set expected [expr {[dict size $checks] + [dict size $delays]}]
if {$replaced != $expected} {
  error "$expected tables measured, $replaced written"
}
if {$zeroed != [llength $outputs]} {
  error "[llength $outputs] outputs, $zeroed capacitances written"
}
set file [open $lib w]
puts -nonewline $file [join $written \n]
close $file
file delete $lib.raw
puts "lane view $corner: [llength $inputs] inputs, [llength $outputs] outputs, $replaced tables over\
  [llength $clock_slews] clock slews and [llength $loads] loads, parasitics [file tail $spef]"
