# ============================================================================
# repair_design.tcl : port buffers, slew, capacitance and fanout repair
# ============================================================================

source flow/open.tcl

estimate_parasitics -placement

# A buffer at each port keeps the slice's port loads small and alike
buffer_ports -inputs -outputs
repair_design
global_connect

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT)
