# ============================================================================
# unmatched_port.sdc : a constraint on a port that does not exist
# ============================================================================

set_input_delay -clock clk_smp 100 [get_ports smp_ready]
