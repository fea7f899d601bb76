# ============================================================================
# write_netlist.tcl : gate netlist of a database for simulation
# ============================================================================

read_db $::env(INPUT)
write_verilog $::env(OUT)
