# -----------------------------------------------------------------------------
# place_repair.tcl : setup repair ahead of legalization
# -----------------------------------------------------------------------------
# The stock placement step repairs slew, load and fanout only. The notch's
# phase to sine-table path is left about half a nanosecond short at the slow
# corner, so setup is repaired here and detailed placement legalizes after.
estimate_parasitics -placement
repair_timing_helper -setup
