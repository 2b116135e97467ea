# -----------------------------------------------------------------------------
# report_modes.tcl : placed slack of one mode at one corner
# -----------------------------------------------------------------------------
set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)

foreach lib $::env(REPORT_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set path  [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  set from  "-"
  set to    "-"
  if {$path ne ""} {
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
  }
  puts [format "mode %-8s %-4s %-5s wns %8.3f tns %10.3f  %s -> %s" $mode $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $from $to]
}
