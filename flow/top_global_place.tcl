# ============================================================================
# top_global_place.tcl : timing-driven global placement of the top's cells
# ============================================================================

source flow/top_open.tcl

# The routability pass reads the capacity that the routes will have. With
# the router's default it left the north strip above slices 1 and 2 too
# dense for the derated routes (run C14 at 3b6fe7c: 1,469 overflowed
# edges before the congestion iterations and 6 after them, in the slices'
# north pin row).
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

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
