# -----------------------------------------------------------------------------
# place_repair.tcl : setup repair ahead of legalization
# -----------------------------------------------------------------------------
# The stock placement step repairs slew, load and fanout only. The detector's
# refresh counter and the wide BIST hold and enable nets were left 1.8 ns
# short at the slow corner, so setup is repaired here and detailed placement
# legalizes after.
estimate_parasitics -placement
repair_timing_helper -setup
