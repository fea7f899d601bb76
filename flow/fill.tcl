# ============================================================================
# fill.tcl : filler and decap cells
# ============================================================================

set stage_corners {ss ff}
set ::clock_tree_built 1
source flow/open.tcl

# Each implant needs fill of its own flavour, so the twins of the listed
# LVT fill cells are added for every flavour in use
set fillers {}
foreach vt $vts {
    foreach cell $fill_cells {
        lappend fillers [regsub {_L$} $cell _$vt]
    }
}

# Fill goes in ahead of detailed routing, so that the router sees the
# decaps' metal and leaves no spacing fault to them
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

write_db $::env(OUT)
