# ============================================================================
# top_global_place.tcl : timing-driven global placement of the top's cells
# ============================================================================

source flow/top_open.tcl

# The top's cells fill a small part of the free core, so a moderate density
# keeps each unit together beside the slice edge that it serves.
global_placement \
    -timing_driven \
    -routability_driven \
    -density 0.60 \
    -pad_left 1 \
    -pad_right 1

# Timing-driven placement keeps the buffers of its trial repair
global_connect

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -fields {slew cap fanout}

check_supply_pins
check_macros

write_db $::env(OUT)
