# ============================================================================
# open.tcl : checkpoint, views and constraints of a stage
# ============================================================================

source flow/kit.tcl
source flow/mirror.tcl
source $::env(CONFIG)
source flow/checks.tcl
set_thread_count $::env(NUM_THREADS)

# The kit's SIMPLE libraries put timing groups on output pins, which the
# reader skips with a warning on every cell.
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Standard cells first, so that the session's units are the kit's ps and fF.
# Stages from the clock tree on repair the slow and the fast corner together.
if {[info exists stage_corners]} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach lib [kit_cell_libs [string toupper $corner] $vts] {
            read_liberty -corner $corner $lib
        }
        foreach macro $macros {
            read_liberty -corner $corner [kit_macro_lib $macro]
        }
    }
} else {
    foreach lib [kit_cell_libs SS $vts] {
        read_liberty $lib
    }
    foreach macro $macros {
        read_liberty [kit_macro_lib $macro]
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
    read_verilog $input
    link_design $design
} else {
    read_db $input
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set_dont_use $dont_use
read_constraints $flow_sdc
source $kit_dir/setRC.tcl
