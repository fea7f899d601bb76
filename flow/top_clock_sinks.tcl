# ============================================================================
# top_clock_sinks.tcl : late ingress registers onto nearer leaves
# ============================================================================

# Sign-off holds every port register within 47.05 ps of the port registers'
# mean arrival at SS. In run C8 two ingress registers (u_ingress.data_q[256]
# and [257]) hung on a leaf buffer 80 um east of them, behind three clock
# repeaters of the first repair round, and arrived 63 ps after the mean. A
# delay on the ingress tree moves them with the rest, so each such register
# is moved instead to the nearest leaf of the same tree whose registers
# arrive at the mean, and repeaters left without a load are removed.

set corners {ss ff}
set ::clock_tree_built 1
source flow/top_open.tcl

set out        $::env(OUT)
set base       [file rootname $out]
set report_dir $::env(REPORT_DIR)
set stage      $::env(STAGE)
set block      [ord::get_db_block]

set late_limit     35.0
set leaf_tolerance 10.0
set leaf_reach     40.0

# ----------------------------------------------------------------------------
# Parasitics of the routed input
# ----------------------------------------------------------------------------

set input_spef $base.input.spef
set extract_commands [join [list \
    "source flow/kit.tcl" \
    "read_db $::env(INPUT)" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file \$kit_dir/rcx_patterns.rules" \
    "write_spef $input_spef" \
] "\n"]
exec -ignorestderr openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit \
    << $extract_commands >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $input_spef
}
# The port budgets count from the register that sign-off picks on the
# extracted clock, as in the route repair
read_constraints $flow_sdc

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

remove_fillers

proc net_pins {} {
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
    return $nets
}
set start_nets [net_pins]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {![grt::have_routes]} {
    error "the database holds no global routes"
}
set_wire_rc -clock -layer M5
est::set_parasitics_src placement

source flow/top_clock_nets.tcl
keep_clock_network 0

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# ----------------------------------------------------------------------------
# Ingress tree by leaf
# ----------------------------------------------------------------------------

# Register clock pins below a net, keyed by the net that reaches them
proc leaf_pins {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set leaves [dict merge $leaves [leaf_pins $output]]
            }
        } elseif {[$inst findITerm CLK] eq $iterm && ![[$inst getMaster] isBlock]} {
            dict lappend leaves [$net getName] $iterm
        }
    }
    return $leaves
}

set ingress_root [[[$block findInst clkbuf_south_clk_smp] findITerm Y] getNet]
set leaves [leaf_pins $ingress_root]
set all_pins [concat {*}[dict values $leaves]]
if {![llength $all_pins]} {
    error "sinks: the ingress tree has no registers"
}
set mean [mean_arrival $all_pins]
puts [format "sinks: %d ingress registers on %d leaf nets, mean %.1f ps at SS" \
    [llength $all_pins] [dict size $leaves] $mean]

# Leaves whose registers arrive at the mean take the late ones
set targets {}
dict for {name pins} $leaves {
    if {abs([mean_arrival $pins] - $mean) <= $leaf_tolerance} {
        lappend targets $name
    }
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

set moved {}
set forced {}
dict for {name pins} $leaves {
    foreach pin $pins {
        set before [pin_arrival $pin]
        if {$before - $mean <= $late_limit} {
            continue
        }
        lassign [pin_center $pin] x y
        set best ""
        set best_distance $leaf_reach
        foreach target $targets {
            if {$target eq $name} {
                continue
            }
            set driver [net_driver [$block findNet $target]]
            lassign [pin_center $driver] tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$distance < $best_distance} {
                set best $target
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "sinks: %s at %.1f ps has no leaf at the mean within %.0f um" \
                [$pin getName] $before $leaf_reach]
            continue
        }
        $pin disconnect
        $pin connect [$block findNet $best]
        lappend moved [list $pin $name $best $before $best_distance]
        lappend forced $best
    }
}

# Repeaters that drive nothing after the moves
proc prune {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} {
            return [$net getName]
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        puts "sinks: [$inst getName] drives nothing and is removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
    return ""
}
foreach move $moved {
    set kept [prune [lindex $move 1]]
    if {$kept ne ""} {
        lappend forced $kept
    }
}

foreach move $moved {
    lassign $move pin from to before distance
    puts [format "sinks: %s from %s at %.1f ps to %s, %.1f um away, now %.1f ps" \
        [$pin getName] $from $before $to $distance [pin_arrival $pin]]
}
set late 0.0
foreach pin $all_pins {
    set late [expr {max($late, [pin_arrival $pin] - $mean)}]
}
puts [format "sinks: %d registers moved, mean now %.1f ps, latest %.1f ps after it" \
    [llength $moved] [mean_arrival $all_pins] $late]

# A register clocked earlier gives up hold on the paths that it launches.
# Every cell placed before the repair is locked, so only new buffers move.
read_constraints $flow_sdc
if {[llength $moved]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
        }
    }
    repair_hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 1
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
keep_clock_network 1
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -format end -group_path_count 5

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Nets whose pins changed are routed again, each new net made again with its
# pins after the incremental route starts, as in the repair rounds
set end_nets [net_pins]
set rerouted {}
dict for {name pins} $end_nets {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins
        || $name in $forced} {
        lappend rerouted [$block findNet $name]
    }
}
puts "sinks: [llength $rerouted] nets to route again"

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

keep_clock_network 0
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
global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt

write_db ${base}_groute.odb
set ::env(ROUTE_INPUT) ${base}_groute.odb
set ::env(ROUTE_ATTEMPT) 1
exec -ignorestderr openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit \
    flow/top_route_finish.tcl >@ stdout 2>@ stderr
