# -----------------------------------------------------------------------------
# supply_patch.tcl : tap pad clearance on a routed database
# -----------------------------------------------------------------------------
# Databases laid before the grid script cleared its pads get the same cut
# here, ahead of the ECO. TopMetal2 carries supply only, so the signal wiring
# stays as it is. On a newer database it finds nothing to cut.
read_db $::env(PATCH_DB)
source $::env(PATCH_POWER)
source flow/uic_top/pad_clearance.tcl

clear_tap_pads [ord::get_db_block] $top_taps $top_tap_size

write_db $::env(PATCH_OUT)
