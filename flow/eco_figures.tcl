# ============================================================================
# eco_figures.tcl : slew, slack and cell figures of an ECO
# ============================================================================

# Worst data slew, data pins and nets over the limit and over the repair
# target, hold WNS at each corner, setup WNS at SS, standard cells and hold
# buffers. Times in ps, areas in um2. Taps, fill and macros are no
# standard cells.
proc eco_figures {limit target} {
    set worst 0.0
    set pins_over 0
    set nets_over {}
    set nets_target {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
        if {$slew <= $target} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        dict set nets_target [get_full_name $net] 1
        if {$slew > $limit} {
            incr pins_over
            dict set nets_over [get_full_name $net] 1
        }
    }

    set figures [dict create worst_slew $worst pins_over $pins_over \
        nets_over [dict size $nets_over] nets_target [dict size $nets_target]]
    foreach corner {ff tt ss} {
        dict set figures hold_$corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    }
    dict set figures setup_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]

    set cells 0
    set cell_area 0.0
    set hold_buffers 0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            incr hold_buffers
            set hold_area [expr {$hold_area + $area}]
        }
    }
    dict set figures cells $cells
    dict set figures cell_area $cell_area
    dict set figures hold_buffers $hold_buffers
    dict set figures hold_pct [expr {100.0 * $hold_area / $cell_area}]
    return $figures
}

proc print_figures {label figures} {
    dict with figures {
        puts [format "eco: %s, worst data slew %.1f ps, %d pins and %d nets over the limit,\
            %d nets over the target, hold %.1f / %.1f / %.1f ps at FF / TT / SS,\
            setup %.1f ps at SS, %d cells, hold buffers %.2f%% of cell area" \
            $label $worst_slew $pins_over $nets_over $nets_target $hold_ff $hold_tt $hold_ss \
            $setup_ss $cells $hold_pct]
    }
}
