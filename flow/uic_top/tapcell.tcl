# -----------------------------------------------------------------------------
# tapcell.tcl : rows cut around the lanes and SRAMs
# -----------------------------------------------------------------------------
# IHP needs no well taps. Rows are only cut at the macros, with a small halo
# so that no cell abuts a macro edge.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
