# ============================================================================
# top_eco_procs.tcl : procedures of the top ECO's repair sessions
# ============================================================================

# Sourced by top_eco.tcl and top_eco_rounds.tcl. The callers set
# $::start_blocks, $::corners and $::base.

# Every standard cell's master and place, and every net's pins, to find
# what a repair changed
proc layout_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [dict create cells $cells nets $nets]
}

# Slices and record macros, by place and status
proc block_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set places [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    return $places
}

# The signal wires' figures for the placement estimate: the kit's, scaled
# as the configuration gives
proc set_estimate_wire_rc {} {
    set file [open $::kit_dir/setRC.tcl]
    set kit_rc [read $file]
    close $file
    if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $kit_rc -> kit_r kit_c]} {
        error "the kit's setRC.tcl gives no signal wire figures"
    }
    set scale $::eco_wire_rc_scale
    set_wire_rc -signal -resistance [expr {$kit_r * $scale}] -capacitance [expr {$kit_c * $scale}]
    puts [format "eco: signal wires estimated at %.4g and %.4g a um (%.2f times the kit's)" \
        [expr {$kit_r * $scale}] [expr {$kit_c * $scale}] $scale]
}

proc setup_slack {} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]
}

# ----------------------------------------------------------------------------
# Placement, fill and incremental global route of one repair
# ----------------------------------------------------------------------------

# The kit's threshold-voltage flavours of a cell share its outline and pin
# shapes: a cell swapped between them keeps its place and its wires
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

# Cells that are unchanged since the reference snapshot, or swapped in
# flavour only, are locked, so that only new and resized cells move
proc legalise {reference} {
    set cells [dict get $reference cells]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
            continue
        }
        if {[footprint [lindex [dict get $cells $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    if {[block_places] ne $::start_blocks} {
        error "a slice or record macro moved in legalisation"
    }
}

# Cells added, resized, moved and removed between two snapshots, the cells
# whose wires must go, and the nets to route again: those whose pins
# changed or one of whose cells was touched
proc layout_changes {from to} {
    set from_cells [dict get $from cells]
    set to_cells   [dict get $to cells]
    set changes [dict create added 0 resized 0 swapped 0 moved 0 removed 0]
    set touched {}
    set kinds {}
    dict for {name cell} $to_cells {
        if {![dict exists $from_cells $name]} {
            dict incr changes added
            dict set touched $name 1
            regexp {^[A-Za-z_]*} $name kind
            dict incr kinds $kind
            continue
        }
        set was [dict get $from_cells $name]
        if {$cell eq $was} {
            continue
        }
        if {[lindex $cell 0] ne [lindex $was 0]} {
            dict incr changes resized
        } else {
            dict incr changes moved
        }
        # Same outline, pins and place: its wires stay
        if {[lrange $cell 1 end] eq [lrange $was 1 end]
            && [footprint [lindex $cell 0]] eq [footprint [lindex $was 0]]} {
            dict incr changes swapped
            continue
        }
        dict set touched $name 1
    }
    dict for {name cell} $from_cells {
        if {![dict exists $to_cells $name]} {
            dict incr changes removed
        }
    }
    set from_nets [dict get $from nets]
    set rerouted {}
    dict for {name pins} [dict get $to nets] {
        set dirty [expr {![dict exists $from_nets $name] || [dict get $from_nets $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $touched [lindex $pin 0]]} {
                set dirty 1
            }
        }
        if {$dirty} {
            lappend rerouted $name
        }
    }
    dict set changes kinds $kinds
    dict set changes rerouted $rerouted
    return $changes
}

# Each implant needs fill of its own flavour. Fill goes in ahead of the
# route, so that the router sees the decaps' metal. global_connect skips
# dont_touch cells, so the clock network is released around it, and stays
# released through the incremental route, since odb refuses a dont_touch
# connection.
set ::fillers {}
foreach vt $vts {
    foreach cell $fill_cells {
        lappend ::fillers [regsub {_L$} $cell _$vt]
    }
}

proc place_fill {} {
    filler_placement $::fillers
    keep_clock_network 0
    global_connect
    check_placement -verbose
    check_supply_pins
}

# The incremental route takes the nets that are made after it starts. A
# net that the repair changed keeps its old global route if it is only
# marked dirty (one pin disconnected and connected again): on run E8 the
# net from wire9634 to its new slew buffer kept the guides of its old loads
# 90 um away, read 2.2 fF on them, and was routed through them at 8.3 fF,
# which with the slew buffer's net took setup at SS to -13.6 ps where the
# repair's estimate read +10.1 ps. So each changed or new net is made again,
# with its pins, after the start, and is routed from scratch.
proc route_incremental {names congestion_report} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        set type [$net getSigType]
        $net rename ${name}_repair
        set remade [odb::dbNet_create $block $name]
        $remade setSigType $type
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $remade
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $remade
        }
        odb::dbNet_destroy $net
    }
    keep_clock_network 1
    global_route -end_incremental -congestion_report_file $congestion_report
}

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------

# The placement estimate misses the detours that the router takes through
# the crowded strip north of the slices: on run E6 one slew buffer's net
# read 12 fF on the estimate and 22 fF once routed, 65 um between its pins
# routed over 150 um along the die's north edge, and setup at SS fell from
# +1.5 ps on the estimate to -14.2 ps after the route. The global routes
# show those detours: on E6's 169 new nets over 8 fF, their estimate was
# within 1.6 ps of the extracted wire delay (one standard deviation). So
# once the repair is routed globally, the nets that it changed are timed on
# their global routes and every other net on the routed input's
# extraction. read_spef drops every net's parasitics that its file lacks,
# so one file holds both: the input SPEF without the changed nets, and
# the changed nets from the estimate's own SPEF, taken to the input's units.
proc spef_merge {spef estimate names out} {
    set wanted {}
    foreach name $names {
        dict set wanted [string map {\\ {}} $name] 1
    }
    set file [open $out w]

    # The input, without the changed nets
    set in [open $spef]
    set map {}
    set section header
    set keep 1
    set units {}
    while {[gets $in line] >= 0} {
        if {$section eq "header" && [regexp {^\*(T|C|R)_UNIT (.*)$} $line -> kind unit]} {
            dict set units $kind $unit
        }
        if {$section eq "header" && $line eq "*NAME_MAP"} {
            set section map
        } elseif {$section eq "map" && [string match {\*D_NET *} $line]} {
            set section nets
        } elseif {$section eq "map" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set map $index [string map {\\ {}} $name]
        }
        if {$section eq "nets" && [string match {\*D_NET *} $line]} {
            if {![regexp {^\*D_NET \*(\d+) } $line -> index] || ![dict exists $map $index]} {
                error "unread line in $spef: $line"
            }
            set keep [expr {![dict exists $wanted [dict get $map $index]]}]
        }
        if {$keep} {
            puts $file $line
        }
        if {$section eq "nets" && $line eq "*END"} {
            set keep 1
        }
    }
    close $in
    if {$units ne [dict create T "1 NS" C "1 PF" R "1 OHM"]} {
        error "$spef has units $units, not ns, pF and ohm"
    }

    # The changed nets from the estimate, in ns, pF and ohm
    set in [open $estimate]
    set units {}
    set section header
    set found {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\*(T|C|R)_UNIT (.*)$} $line -> kind unit]} {
            dict set units $kind $unit
            continue
        }
        if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name cap]} {
            if {$units ne [dict create T "1 PS" C "1 FF" R "1 KOHM"]} {
                error "$estimate has units $units, not ps, fF and kohm"
            }
            set section [expr {[dict exists $wanted [string map {\\ {}} $name]] ? "conn" : "skip"}]
            if {$section eq "conn"} {
                dict set found [string map {\\ {}} $name] 1
                puts $file "*D_NET $name [expr {$cap / 1000.0}]"
            }
            continue
        }
        if {$section eq "skip" || $section eq "header"} {
            continue
        }
        if {$line eq "*CAP" || $line eq "*RES"} {
            set section [string tolower [string range $line 1 end]]
        } elseif {$line eq "*END"} {
            set section skip
        } elseif {$section eq "cap" && [regexp -all {\S+} $line] in {3 4}} {
            regexp {^(.*\s)(\S+)$} $line -> head value
            set line "$head[expr {$value / 1000.0}]"
        } elseif {$section eq "res" && [regexp -all {\S+} $line] == 4} {
            regexp {^(.*\s)(\S+)$} $line -> head value
            set line "$head[expr {$value * 1000.0}]"
        } elseif {$section ne "conn" && $line ne ""} {
            error "unread line in $estimate: $line"
        }
        puts $file $line
    }
    close $in
    close $file
    set missing [expr {[dict size $wanted] - [dict size $found]}]
    if {$missing} {
        puts "eco: $missing changed nets have no global route estimate"
    }
}

proc time_on_global_routes {names} {
    global corners base
    estimate_parasitics -global_routing -spef_file $base.estimate.spef
    spef_merge $::env(SPEF) $base.estimate_[lindex $corners 0].spef $names $base.merged.spef
    foreach corner $corners {
        read_spef -corner $corner $base.merged.spef
    }
    foreach corner $corners {
        file delete $base.estimate_$corner.spef
    }
    file delete $base.merged.spef
}

