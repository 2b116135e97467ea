# -----------------------------------------------------------------------------
# lane_abstract.tcl : lane LEF and one corner's Liberty view
# -----------------------------------------------------------------------------
set corner $::env(LANE_CORNER)
set out    $::env(LANE_ABSTRACT)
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

# Clock-to-output and output slew of each output, without derates
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_output_delay 0 -clock $clock [get_ports $outputs]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  foreach load $loads {
    set_load $load [get_ports $outputs]
    foreach output $outputs {
      foreach rf {rise fall} {
        set ends [find_timing_paths -rise_from $clock -${rf}_to [get_ports $output] -path_delay max]
        if {![llength $ends]} {
          error "no path from the clock to $output, $rf"
        }
        dict lappend delays $output,cell_$rf [apply $ns [[lindex $ends 0] data_arrival_time]]
        dict lappend delays $output,${rf}_transition [get_property [get_ports $output] slew_max_$rf]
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
set templated 0
foreach line $lines {
  if {$skip} {
    if {[regexp {^\s*\}\s*$} $line]} {
      set skip 0
    }
    continue
  }
  regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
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
set file [open $lib w]
puts -nonewline $file [join $written \n]
close $file
file delete $lib.raw
puts "lane view $corner: [llength $inputs] inputs, [llength $outputs] outputs, $replaced tables over\
  [llength $clock_slews] clock slews, parasitics [file tail $spef]"
if {$corner ne "slow"} {
  exit
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Metal1 to Metal5 are obstructed over the whole lane, apart from a notch in
# front of each pin on its own layer, so that the top's router reaches the
# pins and nothing else. The notches are 8 um deep, within the lane's 9.6 um
# margin and deeper than a global-route cell, since the global router counts
# no track in a cell that an obstruction crosses. Inside the notches the
# lane's own wires stay as obstructions, since the east pins stand about
# 1 um apart and their notches merge into one strip. TopMetal1 keeps the
# lane's own shapes, which leaves the supply slots open for the top's trunks.
write_abstract_lef $out/uic_lane.lef
write_abstract_lef -bloat_factor 0 $out/uic_lane_detail.lef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set strip 8.0
set band  0.6

# pin extents on each edge and layer
array set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side  [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "")}]
      if {$side eq ""} {
        error "pin [$term getName] is on neither the west nor the east edge"
      }
      lappend pins($side,$layer) [list [expr {[$box yMin] / double($dbu) - $band}] \
                                       [expr {[$box yMax] / double($dbu) + $band}]]
    }
  }
}

# lane wires inside the strips, clipped to the strip and cut around the pins
proc cut_rect {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole h1 k1 h2 k2
  if {$h1 >= $x2 || $h2 <= $x1 || $k1 >= $y2 || $k2 <= $y1} {
    return [list $rect]
  }
  set parts {}
  if {$k1 > $y1} { lappend parts [list $x1 $y1 $x2 $k1] }
  if {$k2 < $y2} { lappend parts [list $x1 $k2 $x2 $y2] }
  set m1 [expr {max($y1, $k1)}]
  set m2 [expr {min($y2, $k2)}]
  if {$h1 > $x1} { lappend parts [list $x1 $m1 $h1 $m2] }
  if {$h2 < $x2} { lappend parts [list $h2 $m1 $x2 $m2] }
  return $parts
}

array set pin_boxes {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_boxes([[$box getTechLayer] getName]) [list [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

set file [open $out/uic_lane_detail.lef]
set detail [read $file]
close $file
file delete $out/uic_lane_detail.lef
array set wires {}
set detail_top {}
set start [string first "\n  OBS\n" $detail]
if {$start < 0} {
  error "no obstructions in the detailed abstract"
}
set body  [string range $detail $start [string first "\n  END\n" $detail $start]]
set layer ""
foreach line [split $body "\n"] {
  set words [string map {";" ""} $line]
  if {[lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    continue
  }
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} || [lindex $words 0] ne "RECT"} {
    continue
  }
  lassign [lrange $words 1 4] x1 y1 x2 y2
  if {$layer eq "TopMetal1"} {
    lappend detail_top [list $x1 $y1 $x2 $y2]
    continue
  }
  foreach {low high} [list 0.0 $strip [expr {$width - $strip}] $width] {
    if {$x2 <= $low || $x1 >= $high} {
      continue
    }
    set parts [list [list [expr {max($x1, $low)}] $y1 [expr {min($x2, $high)}] $y2]]
    foreach hole [expr {[info exists pin_boxes($layer)] ? $pin_boxes($layer) : {}}] {
      set cut {}
      foreach part $parts {
        lappend cut {*}[cut_rect $part $hole]
      }
      set parts $cut
    }
    lappend wires($layer) {*}$parts
  }
}

proc strip_rects {x1 x2 height keep} {
  set rects {}
  set y 0.0
  foreach gap [lsort -real -index 0 $keep] {
    lassign $gap low high
    if {$low > $y} {
      lappend rects [format "RECT %.3f %.3f %.3f %.3f ;" $x1 $y $x2 $low]
    }
    set y [expr {max($y, $high)}]
  }
  if {$y < $height} {
    lappend rects [format "RECT %.3f %.3f %.3f %.3f ;" $x1 $y $x2 $height]
  }
  return $rects
}

set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obstruction "    LAYER $layer ;\n"
  append obstruction [format "      RECT %.3f 0 %.3f %.3f ;\n" $strip [expr {$width - $strip}] $height]
  foreach side {west east} {
    set x1 [expr {$side eq "west" ? 0.0 : $width - $strip}]
    set x2 [expr {$side eq "west" ? $strip : $width}]
    set keep [expr {[info exists pins($side,$layer)] ? $pins($side,$layer) : {}}]
    foreach rect [strip_rects $x1 $x2 $height $keep] {
      append obstruction "      $rect\n"
    }
  }
  if {[info exists wires($layer)]} {
    foreach rect $wires($layer) {
      append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect]
    }
  }
}

set file [open $out/uic_lane.lef]
set text [read $file]
close $file

# TopMetal1 keeps the lane's own merged obstructions outside the supply
# slots and its exact shapes inside them. Merged, a lone wire in a slot took
# up to 30 um of the slot with it (run L7c), where the top's trunk passes.
source $::env(LANE_PLAN_TCL)
set slots {}
foreach slot $lane_slots {
  lappend slots [list [lindex $slot 0] [lindex $slot 2]]
}

proc clip_slots {rect slots} {
  lassign $rect x1 y1 x2 y2
  set pieces [list [list $x1 $x2]]
  foreach slot $slots {
    lassign $slot low high
    set next {}
    foreach piece $pieces {
      lassign $piece a b
      if {$high <= $a || $low >= $b} {
        lappend next $piece
        continue
      }
      if {$low > $a} { lappend next [list $a $low] }
      if {$high < $b} { lappend next [list $high $b] }
    }
    set pieces $next
  }
  set rects {}
  foreach piece $pieces {
    lappend rects [list [lindex $piece 0] $y1 [lindex $piece 1] $y2]
  }
  return $rects
}

set kept "    LAYER TopMetal1 ;\n"
set merged 0
if {[regexp {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
  set layer ""
  foreach line [split $body "\n"] {
    set words [string map {";" ""} $line]
    if {[lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$layer eq "TopMetal1" && [lindex $words 0] eq "RECT"} {
      foreach rect [clip_slots [lrange $words 1 4] $slots] {
        append kept [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect]
        incr merged
      }
    }
  }
}
set exact 0
foreach rect $detail_top {
  lassign $rect x1 y1 x2 y2
  foreach slot $slots {
    if {$x2 > [lindex $slot 0] && $x1 < [lindex $slot 1]} {
      append kept [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect]
      incr exact
      break
    }
  }
}
puts "lane abstract: TopMetal1 obstructions, $merged outside the slots and $exact inside them"
append obstruction $kept "  END\n"

regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
regsub {\nEND uic_lane\n} $text "\n${obstruction}END uic_lane\n" text
set file [open $out/uic_lane.lef w]
puts -nonewline $file $text
close $file
