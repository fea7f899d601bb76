# ============================================================================
# fill.tcl : filler and decap cells
# ============================================================================

set stage_corners {ss ff}
set ::clock_tree_built 1
source flow/open.tcl

# Fill goes in ahead of detailed routing, so that the router sees the
# decaps' metal and leaves no spacing fault to them
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

write_db $::env(OUT)
