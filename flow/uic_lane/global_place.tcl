# -----------------------------------------------------------------------------
# global_place.tcl : scan stitching, then spare clusters
# -----------------------------------------------------------------------------
source flow/uic_lane/scan_stitch.tcl
source flow/spare_cells.tcl
