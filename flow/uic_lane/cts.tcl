# -----------------------------------------------------------------------------
# cts.tcl : port budgets against the built tree, then repair
# -----------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the lane's registers,
# which exists only once the tree is built. The SDC is read again for that
# before the repair that the stock step skips.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
