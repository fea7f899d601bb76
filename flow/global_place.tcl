# ============================================================================
# global_place.tcl : global placement
# ============================================================================

source flow/open.tcl

global_placement {*}$place_options -density $place_density
global_connect

estimate_parasitics -placement
report_design_area
report_tns
report_wns

check_constraints
check_supply_pins
check_macros

write_db $::env(OUT)
