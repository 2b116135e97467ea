# -----------------------------------------------------------------------------
# frozen_start.tcl : release 1.2's top with the south strap moved
# -----------------------------------------------------------------------------
# Sign-off's frozen item holds ECO 2's power masks to release 1.2's. Release
# 1.2's south strip breaks TM2.bR, and the copy's grid script moves its VSS
# strap 3 um south, so the comparison starts from release 1.2's final top
# with the same move made by the same script, and holds every other shape.
read_db $::env(FROZEN_DB)
source $::env(FROZEN_SPACING)
write_db $::env(FROZEN_OUT)
