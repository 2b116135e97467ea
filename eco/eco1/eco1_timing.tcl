# -----------------------------------------------------------------------------
# eco1_timing.tcl : slack of ECO 1's paths, one mode and corner
# -----------------------------------------------------------------------------
# Run on the start and on the ECO's database with the same records, so that
# each new path stands beside the path it replaced. One corner is loaded, as
# sign-off loads it, since a second one mixes the generated clocks' latency.
set side    $::env(ECO1_SIDE)
set mode    $::env(ECO1_MODE)
set corner  $::env(ECO1_CORNER)
set reports $::env(ECO1_REPORTS)

foreach lib $::env(ECO1_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO1_DB)
read_spef $::env(ECO1_SPEF)
read_sdc constraints/uic_top_$mode.sdc
set_propagated_clock [all_clocks]

proc records {file} {
  set stream [open $file]
  gets $stream header
  set rows {}
  while {[gets $stream line] >= 0} {
    lappend rows [split $line "\t"]
  }
  close $stream
  return $rows
}

lassign [lindex [records $reports/eco1_splice.tsv] 0] chain group previous spare next
set clock_leaf [string trim [read [open $reports/eco1_clock.txt]]]

proc slack {side args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc measure {label value} {
  puts "measure $::side $::mode $::corner $label $value"
  puts $::out "$::side\t$::mode\t$::corner\t$label\t$value"
}

set out [open $reports/timing_${side}_${mode}_$corner.tsv w]

# Scan links of the splice
if {$mode eq "shift"} {
  if {$side eq "start"} {
    measure "link $previous -> $next" [slack $side -from [get_pins $previous/CLK] -to [get_pins $next/SCD] \
                                        -path_delay min]
  } else {
    measure "link $previous -> $spare" [slack $side -from [get_pins $previous/CLK] -to [get_pins $spare/SCD] \
                                         -path_delay min]
    measure "link $spare -> $next" [slack $side -from [get_pins $spare/CLK] -to [get_pins $next/SCD] \
                                     -path_delay min]
  }
}

# Hold of the clock leaf's sinks, the added flop among them after the ECO
set sinks {}
foreach iterm [[[ord::get_db_block] findNet $clock_leaf] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
    set inst [[$iterm getInst] getName]
    if {$side eq "start" || $inst ne $spare} {
      lappend sinks [get_pins $inst/D]
    }
  }
}
measure "hold, leaf $clock_leaf sinks" [slack $side -to $sinks -path_delay min]
if {$side eq "final"} {
  measure "hold, trim_hold D" [slack $side -to [get_pins $spare/D] -path_delay min]
}

# Setup and hold of the changed cones
set rdata2 [get_pins {u_regs/reg_rdata\[2\]$_DFFE_PN0P_/D}]
set bit28  [get_pins {u_tap/dr_shift\[28\]$_DFFE_PN0P_/D}]
set bit29  [get_pins {u_tap/dr_shift\[29\]$_DFFE_PN0P_/D}]
set square [get_pins {u_trim/square_valid$_DFF_PN0_/CLK}]
foreach {label check} [list "reg_rdata\[2\]" [list -to $rdata2] "IDCODE bit 28" [list -to $bit28] \
                         "IDCODE bit 29" [list -to $bit29] "square_valid loads" [list -from $square]] {
  measure "setup, $label" [slack $side {*}$check -path_delay max]
  measure "hold, $label" [slack $side {*}$check -path_delay min]
}
if {$side eq "final"} {
  measure "setup, trim_hold D" [slack $side -to [get_pins $spare/D] -path_delay max]
  measure "setup, trim_hold loads" [slack $side -from [get_pins $spare/CLK] -path_delay max]
}
close $out
