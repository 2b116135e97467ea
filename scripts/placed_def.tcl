# -----------------------------------------------------------------------------
# placed_def.tcl : DEF of a final database without its fill cells
# -----------------------------------------------------------------------------
read_db $::env(PICTURE_DB)
remove_fillers
write_def $::env(PICTURE_DEF)
