# ----------------------------------------------------------------------------
# write_netlist.tcl : netlist of a placed level
# ----------------------------------------------------------------------------

read_db $::env(DESIGN_ODB)
write_verilog $::env(NETLIST)
