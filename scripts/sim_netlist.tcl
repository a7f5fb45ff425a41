# ============================================================================
# sim_netlist.tcl : netlist of a placed database for simulation
# ============================================================================

read_db $::env(SIM_ODB)
write_verilog $::env(SIM_NETLIST)
