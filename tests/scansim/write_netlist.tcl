# -----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a placed database
# -----------------------------------------------------------------------------
read_db $::env(DATABASE)
write_verilog -remove_cells {} $::env(NETLIST)
