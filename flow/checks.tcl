# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# Every warning while the SDC is read is an error, so that a name that
# matches nothing stops the flow instead of dropping its constraint.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING} $text]
    if {$warnings} {
        error "$sdc: $warnings warnings while reading the constraints"
    }
}

# Unclocked registers, loops, odd generated clocks, ports without delays,
# and endpoints that no
# constraint reaches, as the timer sees them. A scan input that is still
# open before stitching is an endpoint without a driver and is left out.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks \
        -no_input_delay -no_output_delay
    set text [utl::teeStringEnd]
    if {[string trim $text] ne ""} {
        error "check_setup is not clean"
    }

    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set text [utl::redirectStringEnd]
    set open 0
    set unconstrained {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name]} {
            continue
        }
        # A top-level port has no instance pin in the database
        set pin [sta::find_pin $name]
        set db_pin "NULL"
        if {$pin ne "NULL"} {
            set db_pin [sta::sta_to_db_pin $pin]
        }
        if {$db_pin ne "NULL" && [$db_pin getNet] eq "NULL"} {
            incr open
        } else {
            lappend unconstrained $name
        }
    }

    # The timer does not count an output without a delay as an endpoint,
    # so each output is asked for an unconstrained path of its own.
    foreach port [all_outputs] {
        utl::redirectStringBegin
        report_checks -unconstrained -to $port -path_delay max -format end
        set text [utl::redirectStringEnd]
        if {[string first "group unconstrained" $text] >= 0} {
            lappend unconstrained [get_full_name $port]
        }
    }

    puts "check_constraints: [llength $unconstrained] unconstrained endpoints, $open open scan inputs left out"
    if {[llength $unconstrained]} {
        puts [join [lrange $unconstrained 0 19] "\n"]
        error "[llength $unconstrained] unconstrained endpoints"
    }
}

# Macros lie inside the core, on the manufacturing grid, fixed, and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                puts "macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {$faults} {
        error "$faults illegal macro placements"
    }
}

# Every supply pin of every instance is on a supply net of its own kind
proc check_supply_pins {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$faults < 20} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
                incr faults
            }
        }
    }
    if {$faults} {
        error "$faults supply pins unconnected"
    }
}

# No cell stands within a macro's halo
proc check_halos {} {
    global macro_halo
    set block [ord::get_db_block]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        }
    }
    set faults 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        foreach {x0 y0 x1 y1} $keepouts {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                if {$faults < 20} {
                    puts "[$inst getName] stands in a macro halo"
                }
                incr faults
            }
        }
    }
    if {$faults} {
        error "$faults cells in macro halos"
    }
}
