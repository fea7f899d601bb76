# ============================================================================
# top_open.tcl : views, design and constraints of a top stage
# ============================================================================

source flow/kit.tcl
source flow/mirror.tcl
source $::env(CONFIG)
source flow/checks.tcl
set_thread_count $::env(NUM_THREADS)

# The kit's SIMPLE libraries put timing groups on output pins, which the
# reader skips with a warning on every cell.
suppress_message STA 1212
suppress_message STA 1010

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Stages up to placement time the slow corner alone. The stages from the
# clock tree on set corners to {ss ff} before sourcing this file, so that
# hold is repaired at the fast corner too.
if {![info exists corners]} {
    set corners {ss}
}
set corner_args {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    if {[llength $corners] > 1} {
        set corner_args [list -corner $corner]
    }
    foreach lib [kit_cell_libs [string toupper $corner] $vts] {
        read_liberty {*}$corner_args $lib
    }
    foreach macro $macros {
        read_liberty {*}$corner_args [kit_macro_lib $macro]
    }
    foreach block $blocks {
        read_liberty {*}$corner_args $block_views/${block}_$corner.lib
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set input $::env(INPUT)
if {[file extension $input] eq ".v"} {
    read_lef $kit_tech_lef
    foreach lef [kit_cell_lefs $vts] {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef [kit_macro_lef $macro]
    }
    foreach block $blocks {
        read_lef $block_views/$block.lef
    }
    read_verilog $input
    link_design $design
} else {
    read_db $input
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

source $kit_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid solver, so they
# take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use
read_constraints $flow_sdc
check_constraints

# The kit's hold buffers are free for hold repair alone, since design repair
# would take the smallest of them for slew
proc repair_hold {args} {
    unset_dont_use $::hold_cells
    repair_timing -hold {*}$args
    set_dont_use $::hold_cells
}
