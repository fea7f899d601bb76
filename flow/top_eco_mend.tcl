# ============================================================================
# top_eco_mend.tcl : data slew of the routed top ECO, mended in place
# ============================================================================

# The third of the top ECO's sessions, between its detailed route and its
# final session. The router reroutes nets near the ones that the ECO
# changed, and may make one longer: on run E12, net3920, which the ECO had
# not touched, went from 16.2 to 19.5 fF and its loads from 101.0 to
# 121.2 ps, over the production stepping's 120 ps, while the global routes
# had read every data pin under 108 ps. Such a net's driver is swapped to a
# faster threshold-voltage flavour of the same cell, which keeps its
# outline, pins and wires, so that nothing is routed again. A swap stands
# only if the net's loads then meet the limit and setup at SS and hold at
# FF stay at zero or better.
#
# Extraction changes the database in memory, so the choice is made on an
# extracted copy and the swaps are applied in a second session to the
# routed database as written (MEND_APPLY).

set corners {ss tt ff}
set ::clock_tree_built 1
set input $::env(MEND_INPUT)
set ::env(INPUT) $input
source flow/top_open.tcl
source flow/eco_figures.tcl

set out    [file rootname $::env(OUT)]
set report $::env(REPORT_DIR)/$::env(STAGE)
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Second session: the chosen swaps on the routed database
# ----------------------------------------------------------------------------

if {[info exists ::env(MEND_APPLY)]} {
    source $out.mend.tcl
    # Each swap is a resized cell in flavour only, for the final report
    set file [open $report.changes]
    set changes [read $file]
    close $file
    set count [expr {[llength $swaps] / 2}]
    dict incr changes resized $count
    dict incr changes swapped $count
    set file [open $report.changes w]
    puts $file $changes
    close $file
    set db [ord::get_db]
    foreach {name master} $swaps {
        set inst   [$block findInst $name]
        set target [$db findMaster $master]
        if {$inst eq "NULL" || $target eq "NULL"} {
            error "mend: no cell $name or master $master"
        }
        if {![$inst swapMaster $target]} {
            error "mend: $name could not take $master"
        }
        puts "mend: $name now $master"
    }
    write_db $out.mended.odb
    exit
}

# ----------------------------------------------------------------------------
# First session: extraction and the choice
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out.mend.spef
foreach corner $corners {
    read_spef -corner $corner $out.mend.spef
}
file delete $out.mend.spef
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set slew_limit [sta::max_slew_check_limit]
proc setup_ss {} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]
}
proc hold_ff {} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]
}

# The drivers of the data nets whose loads are over the limit
set drivers {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock] || [get_property $pin direction] ne "input"
        || [get_property $pin slew_max] <= $slew_limit} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
    }
}
puts [format "mend: %d nets over %.0f ps, setup %.1f ps at SS, hold %.1f ps at FF" \
    [dict size $drivers] $slew_limit [setup_ss] [hold_ff]]

proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Flavours from the fastest; the kit's flavours share outline and pins
set swaps {}
set left 0
dict for {name net} $drivers {
    set cell   [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
        puts "mend: $name ($master) has no flavours"
        incr left
        continue
    }
    set before [worst_load_slew $net]
    set chosen ""
    foreach faster {SL L} {
        if {$faster eq $flavour} {
            break
        }
        replace_cell $cell $stem$faster
        if {[worst_load_slew $net] <= $slew_limit && [setup_ss] >= 0 && [hold_ff] >= 0} {
            set chosen $stem$faster
            break
        }
        replace_cell $cell $master
    }
    if {$chosen eq ""} {
        puts [format "mend: %s (%s) on %s at %.1f ps: no flavour meets the limit" $name $master $net $before]
        incr left
        continue
    }
    lappend swaps $name $chosen
    puts [format "mend: %s %s to %s, %s from %.1f to %.1f ps" $name $master $chosen $net \
        $before [worst_load_slew $net]]
}
puts [format "mend: %d swaps, %d nets left, setup %.1f ps at SS, hold %.1f ps at FF" \
    [expr {[llength $swaps] / 2}] $left [setup_ss] [hold_ff]]

set file [open $out.mend.tcl w]
puts $file [list set swaps $swaps]
close $file

# The swaps go onto the routed database as written, in a session of its own
set ::env(MEND_APPLY) 1
exec -ignorestderr openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit \
    flow/top_eco_mend.tcl >@ stdout 2>@ stderr
