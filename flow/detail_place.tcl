# ============================================================================
# detail_place.tcl : legal placement of the repaired netlist
# ============================================================================

source flow/open.tcl

global_connect
detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns

check_constraints
check_supply_pins
check_macros
check_halos

write_db $::env(OUT)
