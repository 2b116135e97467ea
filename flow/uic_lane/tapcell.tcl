# -----------------------------------------------------------------------------
# tapcell.tcl : rows around the SRAM
# -----------------------------------------------------------------------------
# The kit's cells carry their own well ties, so no tap cells are inserted.
# Rows are only cut back from the SRAM by its halo.
source $::env(LANE_FLOORPLAN_TCL)

cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo
