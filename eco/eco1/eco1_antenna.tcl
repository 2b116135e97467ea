# -----------------------------------------------------------------------------
# eco1_antenna.tcl : antenna check of the ECO's nets
# -----------------------------------------------------------------------------
# A routed net over the ratio is mended by routing or a spare buffer beside
# the gate, never by a diode, so the ECO stops on one here.
read_db $::env(ECO1_DB)
set reports $::env(ECO1_REPORTS)
set total [check_antennas -report_file $reports/antenna.rpt]
puts "eco1_antenna: $total nets over the antenna ratio in the database"

set stream [open $reports/eco1_nets.txt]
set over 0
while {[gets $stream name] >= 0} {
  if {$name eq ""} continue
  set count [check_antennas -net $name]
  if {$count > 0} {
    puts "eco1_antenna: $name over the antenna ratio"
    incr over
  }
}
close $stream
if {$over > 0 || $total > 0} {
  utl::error FLW 961 "eco1_antenna: $over routed nets and $total nets in all over the ratio"
}
puts "eco1_antenna: PASS"
