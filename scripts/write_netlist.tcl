#==============================================================================
# write_netlist.tcl  Verilog netlist of a database for simulation
#==============================================================================

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
