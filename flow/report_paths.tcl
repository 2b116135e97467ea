# -----------------------------------------------------------------------------
# report_paths.tcl : worst placed setup paths by endpoint group
# -----------------------------------------------------------------------------
set corner $::env(REPORT_CORNER)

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
# Worst endpoints
# -----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
puts "paths: [llength $paths] endpoints"

set rank 0
foreach path [lrange $paths 0 9] {
  incr rank
  puts [format "worst %2d  slack %7.3f  %s -> %s" $rank \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# -----------------------------------------------------------------------------
# Named groups
# -----------------------------------------------------------------------------
# REPORT_GROUPS holds triples of a name and regular expressions on the full
# names of start and end point. A group that matches no path stops the report.
set group_paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 4]
foreach {name start end} $::env(REPORT_GROUPS) {
  set found ""
  foreach path $group_paths {
    if {[regexp -- $start [get_full_name [get_property $path startpoint]]]
        && [regexp -- $end [get_full_name [get_property $path endpoint]]]} {
      set found $path
      break
    }
  }
  if {$found eq ""} {
    error "group $name: no path from $start to $end"
  }
  puts [format "group %-22s slack %7.3f  %s -> %s" $name \
    [get_property $found slack] \
    [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]]]
}
