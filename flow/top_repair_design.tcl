# ============================================================================
# top_repair_design.tcl : port buffers, slew, load and setup repair
# ============================================================================

source flow/top_open.tcl

estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Slew, capacitance and fanout
repair_design -slew_margin 20 -cap_margin 20

# Setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
check_supply_pins
check_macros

write_db $::env(OUT)
