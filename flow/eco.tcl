# ============================================================================
# eco.tcl : slew and hold ECO on a routed database
# ============================================================================

# The slice's open script reads stage_corners, the top's reads corners
set stage_corners {ss ff}
set corners       {ss ff}
set ::clock_tree_built 1
set open_script flow/open.tcl
if {[info exists ::env(OPEN_SCRIPT)]} {
    set open_script $::env(OPEN_SCRIPT)
}
source $open_script
set_propagated_clock [all_clocks]

set out    $::env(OUT)
set stage  $::env(STAGE)
set report $::env(REPORT_DIR)/$stage

set slew_margin    25
set eco_allowance  0.03

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Worst data slew, data pins over the limit, data nets over the limit and
# over the repair target, setup at SS and hold at FF, all in ps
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
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
    return [dict create worst_slew $worst pins_over $pins_over \
        nets_over [dict size $nets_over] nets_target [dict size $nets_target] \
        setup_ss $setup hold_ff $hold]
}

# Master, origin and orientation of every standard cell, and the pins of
# every signal net
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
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

proc print_figures {label figures} {
    dict with figures {
        puts [format "eco: %s, worst data slew %.1f ps, %d pins over the limit,\
            %d nets over the target, setup %.1f ps at SS, hold %.1f ps at FF" \
            $label $worst_slew $pins_over $nets_target $setup_ss $hold_ff]
    }
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# ----------------------------------------------------------------------------
# Parasitics of the routed input
# ----------------------------------------------------------------------------

# Extraction rewrites the wires and drops the router's patches, so an input
# without SPEF is extracted in a session of its own
if {[info exists ::env(SPEF_SS)] && [info exists ::env(SPEF_FF)]} {
    set spef_ss $::env(SPEF_SS)
    set spef_ff $::env(SPEF_FF)
} else {
    set spef_ss $report.input.spef
    set spef_ff $spef_ss
    set extract_commands [join [list \
        "source flow/kit.tcl" \
        "if {\[catch {" \
        "    read_db $::env(INPUT)" \
        "    define_process_corner -ext_model_index 0 X" \
        "    extract_parasitics -ext_model_file \$kit_dir/rcx_patterns.rules" \
        "    write_spef $spef_ss" \
        "} message\]} {" \
        "    puts stderr \$message" \
        "    exit 1" \
        "}" \
    ] "\n"]
    exec -ignorestderr openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit \
        << $extract_commands >@ stdout 2>@ stderr
}
read_spef -corner ss $spef_ss
read_spef -corner ff $spef_ff

set slew_limit  [sta::max_slew_check_limit]
set slew_target [expr {$slew_limit * (100 - $slew_margin) / 100.0}]
set before [eco_figures $slew_limit $slew_target]
print_figures before $before
set start  [layout_snapshot]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists route_adjustments]} {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
} elseif {[info exists route_adjustment]} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
}

remove_fillers
global_route -start_incremental

# The guides are loaded from the database, and only the nets that repair
# changes are estimated from their global routes. estimate_parasitics would
# replace the SPEF on every net. Without the guides, repair stops with
# RSZ-0074 on the first net that it buffers.
if {![grt::have_routes]} {
    error "the database holds no global routes"
}
est::set_parasitics_src global_routing

repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin

# Buffers on long nets can cost setup, which must stay met at SS
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] < 0} {
    repair_timing -setup
}

set repaired [eco_figures $slew_limit $slew_target]
print_figures repaired $repaired

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move
set start_cells [dict get $start cells]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
        continue
    }
    if {[lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set end       [layout_snapshot]
set end_cells [dict get $end cells]
set added   0
set resized 0
set moved   0
set removed 0
set touched {}
dict for {name cell} $end_cells {
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex $cell 0] ne [lindex [dict get $start_cells $name] 0]} {
        incr resized
    } elseif {$cell ne [dict get $start_cells $name]} {
        incr moved
    } else {
        continue
    }
    dict set touched $name 1
}
dict for {name cell} $start_cells {
    if {![dict exists $end_cells $name]} {
        incr removed
    }
}
set changed   [expr {$added + $resized + $moved + $removed}]
set allowance [expr {int($eco_allowance * [dict size $start_cells])}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, $changed of $allowance allowed"
if {$changed > $allowance} {
    error "the ECO changes $changed cells, over the allowance of $allowance"
}

# A net is routed again when its pins changed or one of its cells moved
set block [ord::get_db_block]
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

# ----------------------------------------------------------------------------
# Fill and route
# ----------------------------------------------------------------------------

# Each implant needs fill of its own flavour. Fill goes in ahead of the
# router, so that the router sees the decaps' metal.
set fillers {}
foreach vt $vts {
    foreach cell $fill_cells {
        lappend fillers [regsub {_L$} $cell _$vt]
    }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose

destroy_wires $rerouted
global_route -end_incremental -congestion_report_file $report.congestion.rpt

set route_args [list -output_drc $report.route_drc.rpt -verbose 1]
if {[info exists route_iterations]} {
    lappend route_args -droute_end_iter $route_iterations
}

# The router can stop with DRT-1231 on a pin of an untouched net next to a
# new cell. Such nets lose their wires too, and the route is run again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set blocked {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend blocked [$iterm getNet]
        }
    }
    if {$attempt == 3 || ![llength $blocked]} {
        error "detailed route failed: $message"
    }
    puts "eco: route attempt $attempt stopped on [llength $blocked] pins without access, their nets are routed again"
    destroy_wires [lsort -unique $blocked]
}

set antennas [check_antennas]
global_connect

# Open nets and router markers stop the flow
if {![design_is_routed -verbose]} {
    error "nets are left unrouted"
}
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations"
if {$violations} {
    write_db [file rootname $out]_failed.odb
    error "$violations router violations"
}

check_placement -verbose
check_supply_pins
write_db $out

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [file rootname $out].spef
read_spef -corner ss [file rootname $out].spef
read_spef -corner ff [file rootname $out].spef
set routed [eco_figures $slew_limit $slew_target]
print_figures routed $routed

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows [list \
    "Worst data slew at SS (ps)"           worst_slew  %.1f \
    "Data pins over $slew_limit ps"        pins_over   %d \
    "Data nets over $slew_limit ps"        nets_over   %d \
    "Data nets over $slew_target ps"       nets_target %d \
    "Worst setup slack at SS (ps)"         setup_ss    %.1f \
    "Worst hold slack at FF (ps)"          hold_ff     %.1f \
]
set lines [list [format "%-36s %10s %10s %10s" Figure Before Repaired Routed] [string repeat - 69]]
foreach {label key form} $rows {
    set values {}
    foreach figures [list $before $repaired $routed] {
        lappend values [format $form [dict get $figures $key]]
    }
    lappend lines [format "%-36s %10s %10s %10s" $label {*}$values]
}
lappend lines "" [format "%-36s %10s" Change Cells] [string repeat - 47]
foreach {label value} [list \
    "Added"                     $added \
    "Resized"                   $resized \
    "Moved"                     $moved \
    "Removed"                   $removed \
    "Allowance, [expr {round($eco_allowance * 100)}]% of the cells" $allowance \
    "Nets routed again"         [llength $rerouted] \
    "Route attempts"            $attempt \
    "Antenna violations"        $antennas \
] {
    lappend lines [format "%-36s %10s" $label $value]
}
lappend lines "" \
    "Before: the input database with its SPEF. Repaired: the same, with the" \
    "changed nets estimated from global routes. Routed: extracted after the" \
    "incremental route."

set file [open $report.rpt w]
puts $file [join $lines "\n"]
close $file
puts "==== eco figures"
puts [join $lines "\n"]

# The repair must leave no slew, hold or setup miss behind
set faults {}
if {[dict get $routed pins_over]} {
    lappend faults "[dict get $routed pins_over] data pins over $slew_limit ps"
}
if {[dict get $routed hold_ff] < 0} {
    lappend faults "hold at FF [format %.1f [dict get $routed hold_ff]] ps"
}
if {[dict get $routed setup_ss] < 0} {
    lappend faults "setup at SS [format %.1f [dict get $routed setup_ss]] ps"
}
if {[llength $faults]} {
    file rename -force $out [file rootname $out]_failed.odb
    error "ECO result misses: [join $faults {, }]"
}
