# ============================================================================
# top_eco.tcl : slew, hold and setup repair of the routed top
# ============================================================================

# The first of the top ECO's three sessions: repair, legalisation and the
# incremental global route. eco_route.tcl routes the result in a session of
# its own, and eco_final.tcl writes and times the ECO revision, as for the
# slice.

set corners {ss tt ff}
set ::clock_tree_built 1
source flow/top_open.tcl
source flow/top_clock_nets.tcl
source flow/eco_figures.tcl

set out    $::env(OUT)
set base   [file rootname $out]
set report $::env(REPORT_DIR)/$::env(STAGE)
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed input
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the final stage's SPEF serves
# every corner. The constraints are read again on the extracted clock, so
# that the port budgets count from the register nearest the mean arrival,
# as sign-off picks it.
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set slew_limit  [sta::max_slew_check_limit]
set slew_target [expr {$slew_limit * (100 - $eco_slew_margin) / 100.0}]
set before [eco_figures $slew_limit $slew_target]
print_figures before $before

report_checks -scenes ff -path_delay min -group_path_count 20 -format end > $report.before_hold.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -format end > $report.before_setup.rpt
report_check_types -max_slew -violators > $report.before_slew.rpt

# ----------------------------------------------------------------------------
# Start of the repair
# ----------------------------------------------------------------------------

# Fill comes out, so that new and resized cells find room, and goes back in
# ahead of the route. Every cell's master and place, and every net's pins,
# are kept to find what the repair changed.
remove_fillers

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
set start [layout_snapshot]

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
set start_blocks [block_places]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

# Nets that the repair changes are estimated from placement; every other
# net keeps its extracted parasitics
set_wire_rc -clock -layer M5
est::set_parasitics_src placement

# The clock network stays as routed: its nets and tree buffers are
# dont_touch through the repair. Clock gates stay free (RSZ-3006).
keep_clock_network 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew first, since buffers on long nets move the arrivals that setup and
# hold repair then see. Setup comes ahead of hold because the routed base
# may miss it at SS, and hold repair leaves alone a path whose setup slack
# would fall under its margin.
proc setup_slack {} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]
}

repair_design -slew_margin $eco_slew_margin
if {[setup_slack] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning
}
repair_hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent $eco_hold_buffer_percent
if {[setup_slack] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning
}

# Hold repair leaves the inputs trg_arm and trg_holdoff into u_record_out
# short of hold at FF (run C8t: -3.7 ps with 10 ps, RSZ-0064), though their
# setup slack is 103 ps. One hold cell at the register's pin mends each: it
# is inserted, then sized up while the pin still misses the margin and its
# setup slack stays above the floor.
set mend_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set mend_setup_floor 20.0
set mend_count 0
unset_dont_use $hold_cells
# The paths are read out first, since an inserted cell invalidates them
set mend_pins {}
foreach path [find_timing_paths -path_delay min -scenes ff -slack_max $eco_hold_margin \
                  -group_path_count 50 -endpoint_path_count 1] {
    lappend mend_pins [get_full_name [get_property $path endpoint]]
}
foreach name $mend_pins {
    if {[get_property [get_pins $name] slack_max] < $mend_setup_floor + 10.0} {
        continue
    }
    incr mend_count
    set buffer hold_mend_$mend_count
    if {[catch {insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
                    -load_pins [get_pins $name] -buffer_cell [lindex $mend_cells 0] \
                    -buffer_name $buffer -net_name ${buffer}_net} message]} {
        puts "eco: $name not mended: $message"
        continue
    }
    set chosen [lindex $mend_cells 0]
    foreach cell [lrange $mend_cells 1 end] {
        if {[get_property [get_pins $name] slack_min] >= $eco_hold_margin} {
            break
        }
        replace_cell [get_cells $buffer] $cell
        if {[get_property [get_pins $name] slack_max] < $mend_setup_floor} {
            replace_cell [get_cells $buffer] $chosen
            break
        }
        set chosen $cell
    }
    puts [format "eco: %s mended with %s, hold %.1f ps, setup %.1f ps" $name $chosen \
        [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
}
set_dont_use $hold_cells

set repaired [eco_figures $slew_limit $slew_target]
print_figures repaired $repaired

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The kit's threshold-voltage flavours of a cell share its outline and pin
# shapes: a cell swapped between them keeps its place and its wires
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

# Unchanged and swapped cells are locked, so that only new and resized
# cells move
set start_cells [dict get $start cells]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
        continue
    }
    if {[footprint [lindex [dict get $start_cells $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
if {[block_places] ne $start_blocks} {
    error "a slice or record macro moved in legalisation"
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set end       [layout_snapshot]
set end_cells [dict get $end cells]
set added   0
set resized 0
set swapped 0
set moved   0
set removed 0
set touched {}
dict for {name cell} $end_cells {
    if {![dict exists $start_cells $name]} {
        incr added
        dict set touched $name 1
        continue
    }
    set was [dict get $start_cells $name]
    if {$cell eq $was} {
        continue
    }
    if {[lindex $cell 0] ne [lindex $was 0]} {
        incr resized
    } else {
        incr moved
    }
    # Same outline, pins and place: its wires stay
    if {[lrange $cell 1 end] eq [lrange $was 1 end]
        && [footprint [lindex $cell 0]] eq [footprint [lindex $was 0]]} {
        incr swapped
        continue
    }
    dict set touched $name 1
}
dict for {name cell} $start_cells {
    if {![dict exists $end_cells $name]} {
        incr removed
    }
}
set kinds {}
dict for {name cell} $end_cells {
    if {![dict exists $start_cells $name]} {
        regexp {^[A-Za-z_]*} $name kind
        dict incr kinds $kind
    }
}
puts "eco: added cells by name: $kinds"

set standard_cells [dict get $before cells]
set changed [expr {$added + $resized + $moved + $removed}]
set allowed [expr {int($eco_change_limit_pct / 100.0 * $standard_cells)}]
puts "eco: $added cells added, $resized resized ($swapped in flavour only), $moved moved,\
    $removed removed, $changed of $allowed allowed"

# A net is routed again when its pins changed or one of its cells moved
set start_nets [dict get $start nets]
set rerouted {}
dict for {name pins} [dict get $end nets] {
    set dirty [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $touched [lindex $pin 0]]} {
            set dirty 1
        }
    }
    if {$dirty} {
        lappend rerouted [$block findNet $name]
    }
}
puts "eco: [llength $rerouted] nets to route again"

# The figures and counts go to the final session's report
set file [open $report.changes w]
puts $file [list before $before repaired $repaired added $added resized $resized \
    swapped $swapped moved $moved removed $removed allowed $allowed \
    rerouted [llength $rerouted] slew_limit $slew_limit slew_target $slew_target]
close $file

if {$changed > $allowed} {
    error "the ECO changes $changed cells, over the allowance of $allowed"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each implant needs fill of its own flavour. Fill goes in ahead of the
# route, so that the router sees the decaps' metal. global_connect skips
# dont_touch cells, so the clock network is released around it.
set fillers {}
foreach vt $vts {
    foreach cell $fill_cells {
        lappend fillers [regsub {_L$} $cell _$vt]
    }
}
filler_placement $fillers
keep_clock_network 0
global_connect
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The incremental route takes the nets whose pins are touched after it
# starts: one pin of each changed net is disconnected and connected again.
# A net made by the repair is unknown to it and was left without a route,
# so each new net is made again, with its pins, after the start. The clock
# network is still released here, since odb refuses a dont_touch
# connection.
global_route -start_incremental
set changed_nets {}
foreach net $rerouted {
    if {![dict exists $start_nets [$net getName]]} {
        set name [$net getName]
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
        continue
    }
    lappend changed_nets $net
    set iterms [$net getITerms]
    if {[llength $iterms]} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
    }
}
destroy_wires $changed_nets
keep_clock_network 1
global_route -end_incremental -congestion_report_file $report.congestion.rpt

# Every port keeps a net
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} {
        error "port [$bterm getName] lost its net"
    }
}

write_db $base.groute.odb
