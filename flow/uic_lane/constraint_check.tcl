# -----------------------------------------------------------------------------
# constraint_check.tcl : no loose or unmatched constraint after placement
# -----------------------------------------------------------------------------
# The flow SDC is read once more with the scan segments in place. The timer
# only warns when a name matches nothing, so its messages are searched.
utl::teeStringBegin
read_sdc $::env(LANE_SDC)
set said [utl::teeStringEnd]

set unmatched [regexp -all -line {\[WARNING STA-\d+\].*(not found|no valid objects)} $said]
if {$unmatched} {
  utl::error FLW 940 "names in $::env(LANE_SDC) match nothing ($unmatched warnings)"
}

if {![check_setup -verbose -unconstrained_endpoints]} {
  utl::error FLW 941 "unconstrained endpoints after placement"
}
