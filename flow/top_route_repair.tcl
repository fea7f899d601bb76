# ============================================================================
# top_route_repair.tcl : clock and timing repair on the routed top
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source flow/top_open.tcl

set out        $::env(OUT)
set base       [file rootname $out]
set report_dir $::env(REPORT_DIR)
set stage      $::env(STAGE)
set block      [ord::get_db_block]
set repair_round $::env(REPAIR_ROUND)

# ----------------------------------------------------------------------------
# Parasitics of the routed input
# ----------------------------------------------------------------------------

# Extraction rewrites the wires and drops the router's patches, so the input
# is extracted in a session of its own
set input_spef $base.input.spef
if {[info exists ::env(INPUT_SPEF)]} {
    set input_spef $::env(INPUT_SPEF)
} else {
set extract_commands [join [list \
    "source flow/kit.tcl" \
    "read_db $::env(INPUT)" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file \$kit_dir/rcx_patterns.rules" \
    "write_spef $input_spef" \
] "\n"]
exec -ignorestderr openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit \
    << $extract_commands >@ stdout 2>@ stderr
}
foreach corner $corners {
    read_spef -corner $corner $input_spef
}
# The port budgets count from the register nearest the mean arrival on the
# extracted clock, as sign-off picks it. Read only before the SPEF, the
# input report counted from another register: on run C11's last round it
# read scan_out[18] at +1.9 ps, where the extracted reference gave -4.3 ps.
# The repair itself counts from the reading after the clock repair below.
read_constraints $flow_sdc


proc repair_reports {tag} {
    global report_dir stage corners
    set prefix $report_dir/$stage.$tag
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $prefix.hold.rpt
    set summary_file $prefix.summary
    file delete $summary_file
    foreach corner $corners {
        foreach delay {max min} {
            report_checks -scenes $corner -path_delay $delay -group_path_count 1 -format end >> $summary_file
        }
    }
    report_tns >> $summary_file
    report_design_area >> $summary_file
    puts [read [open $summary_file]]
}
repair_reports input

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

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

# Nets that the repair changes are estimated from placement, every other
# net keeps its extracted parasitics. The incremental route starts only
# after the repair: with it running, repair_timing stopped with GRT-0703.
set_wire_rc -clock -layer M5
est::set_parasitics_src placement

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# clock_network_nets and keep_clock_network
source flow/top_clock_nets.tcl

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_slew {iterm} {
    return [get_property [get_pins [$iterm getName]] slew_max]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# The tree stage made the clock network dont_touch, which odb enforces on
# every connection, so it is released for the repair and kept again after it
keep_clock_network 0

# ----------------------------------------------------------------------------
# Clock repeaters
# ----------------------------------------------------------------------------

# The tree builder left nets of 90 to 200 um between the strip above the
# slices and the clock gates at its east end, whose far pins read 100 to
# 209 ps of slew at SS on the routed wires. Loads over the slew goal are
# gathered in clusters, each cluster gets a buffer at its centre, and
# repeaters follow the net's path back to the driver at a fixed span. The
# path runs in an L that stays clear of the slices and macros.
set clock_slew_goal  55.0
set cluster_radius   25.0
set repeater_span    40.0
set repeater_cell    BUFx12f_ASAP7_75t_L

set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blockages [list [expr {[ord::dbu_to_microns [$box xMin]] - 2.0}] \
                                [expr {[ord::dbu_to_microns [$box yMin]] - 2.0}] \
                                [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}] \
                                [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]]
    }
}

proc blocked {x y} {
    foreach box $::blockages {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Point at a distance along an L path from (x0 y0) over (xc yc) to (x1 y1)
proc path_point {path distance} {
    lassign $path x0 y0 xc yc x1 y1
    set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
    if {$distance <= $first} {
        set fraction [expr {$first > 0 ? $distance / $first : 0.0}]
        return [list [expr {$x0 + ($xc - $x0) * $fraction}] [expr {$y0 + ($yc - $y0) * $fraction}]]
    }
    set second [expr {abs($x1 - $xc) + abs($y1 - $yc)}]
    set fraction [expr {$second > 0 ? ($distance - $first) / $second : 0.0}]
    return [list [expr {$xc + ($x1 - $xc) * $fraction}] [expr {$yc + ($y1 - $yc) * $fraction}]]
}

# The nearest clear point within a few microns across the path: a path
# along a slice's edge lies inside its halo all the way, and in run T12 a
# repeater found no point on it, which left 77 um of the north trunk's net
# to one BUFx12f and its far load at 95.7 ps at SS
proc clear_point {x y} {
    for {set step 0.5} {$step <= 6.0} {set step [expr {$step + 0.5}]} {
        foreach {dx dy} [list 0 $step 0 -$step $step 0 -$step 0] {
            if {![blocked [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return ""
}

# The L with fewer points over a slice or macro, and each blocked point
# moved along the path to the nearest clear one, or else across the path
proc repeater_points {x0 y0 x1 y1 count span} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set best ""
    foreach path [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]] {
        set hits 0
        for {set distance 0.0} {$distance <= $length} {set distance [expr {$distance + 2.0}]} {
            incr hits [blocked {*}[path_point $path $distance]]
        }
        if {$best eq "" || $hits < $best_hits} {
            set best $path
            set best_hits $hits
        }
    }
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set target [expr {$length - $i * $span}]
        set found ""
        for {set shift 0.0} {$shift <= $span / 2} {set shift [expr {$shift + 2.0}]} {
            foreach distance [list [expr {$target - $shift}] [expr {$target + $shift}]] {
                if {$found eq "" && $distance > 0 && $distance < $length
                    && ![blocked {*}[path_point $best $distance]]} {
                    set found [path_point $best $distance]
                }
            }
        }
        if {$found eq ""} {
            set found [clear_point {*}[path_point $best $target]]
        }
        if {$found ne ""} {
            lappend points $found
        } else {
            puts [format "clock: no clear point for a repeater at %.1f um along %s" $target $best]
        }
    }
    return $points
}

set repeater_count 0
proc new_clock_buffer {net loads x y} {
    incr ::repeater_count
    set name clkrep_$::repeater_count
    # Pins one at a time: get_pins misses a register named with an escaped
    # bracket (u_cross.event_pos\[89\]) when it comes in a list
    set pins {}
    foreach load $loads {
        lappend pins [get_pins [$load getName]]
    }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::repeater_cell \
        -buffer_name $name -location [list $x $y]
    set buffer [[net_driver [[lindex $loads 0] getNet]] getInst]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    return $buffer
}

proc repeat_net {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    lassign [pin_center $driver] dx dy
    set loads {}
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend loads $iterm
        if {[pin_slew $iterm] > $::clock_slew_goal} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        return 0
    }
    set added 0
    while {[llength $far]} {
        set seed ""
        foreach iterm $far {
            lassign [pin_center $iterm] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$seed eq "" || $distance > $seed_distance} {
                set seed $iterm
                set seed_distance $distance
            }
        }
        lassign [pin_center $seed] sx sy
        set members {}
        set rest {}
        foreach iterm $loads {
            lassign [pin_center $iterm] x y
            if {abs($x - $sx) + abs($y - $sy) <= $::cluster_radius} {
                lappend members $iterm
            } else {
                lappend rest $iterm
            }
        }
        set loads $rest
        set far [lmap iterm $far {expr {[lsearch -exact $members $iterm] < 0 ? $iterm : [continue]}}]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $members {
            lassign [pin_center $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set cx [expr {$sum_x / [llength $members]}]
        set cy [expr {$sum_y / [llength $members]}]
        # A lone load needs only the repeaters on its way
        if {[llength $members] == 1} {
            set head [lindex $members 0]
        } else {
            set head [[new_clock_buffer $net $members $cx $cy] findITerm A]
            incr added
        }
        set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
        set count [expr {int(ceil($length / $::repeater_span)) - 1}]
        set span [expr {$length / ($count + 1)}]
        foreach point [repeater_points $dx $dy $cx $cy $count $span] {
            set head [[new_clock_buffer $net [list $head] {*}$point] findITerm A]
            incr added
        }
        puts [format "clock: %s, %d loads at %.0f um, %d buffers in all" \
            [$net getName] [llength $members] $length $added]
    }
    return $added
}

set repeater_rounds [expr {$repair_round <= 2 ? 3 : 0}]
for {set round 1} {$round <= $repeater_rounds} {incr round} {
    set added 0
    foreach net [clock_network_nets] {
        incr added [repeat_net $net]
    }
    puts "clock: repeater round $round, $added buffers"
    if {!$added} {
        break
    }
}

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------

# Register clock pins below a net through tree buffers, and the gates met
proc tree_sinks {net} {
    set flops {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $inst
        } elseif {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lassign [tree_sinks $output] below_flops below_gates
                lappend flops {*}$below_flops
                lappend gates {*}$below_gates
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend flops $iterm
        }
    }
    return [list $flops $gates]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Delay buffers go in ahead of one pin while the registers below it are
# early by more than the tolerance and by more than half a buffer's delay
set delay_cell        BUFx4_ASAP7_75t_L
set balance_tolerance 6.0
set delay_count       0
proc delay_ahead {iterm flops target} {
    set mean [mean_arrival $flops]
    # A BUFx4 adds 25 to 33 ps at SS on these nets; a first guess of 12 ps
    # put one in for a 6.5 ps gap and left the slices 22 ps late
    set step 25.0
    set added 0
    while {$target - $mean > max($::balance_tolerance, $step / 2) && $added < 8} {
        incr ::delay_count
        set name clkdelay_$::delay_count
        insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins [$iterm getName]] \
            -buffer_cell $::delay_cell -buffer_name $name -location [pin_center $iterm]
        set buffer [[net_driver [$iterm getNet]] getInst]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        incr added
        set before $mean
        set mean [mean_arrival $flops]
        set step [expr {max(4.0, $mean - $before)}]
        set iterm [$buffer findITerm A]
    }
    return [list $added $mean]
}

# The third round is a closure round on the extracted layout of the
# second: the tree stands as it is, and neither repeaters nor balance
# buffers are added.
if {$repair_round <= 2} {
    # Slice insertion from the slice's slow view
    set text [read [open $block_views/trg_slice_ss.lib]]
    set pin_at [string first {pin("clk_smp")} $text]
    set path_at [string first max_clock_tree_path $text $pin_at]
    regexp -start $path_at {values\("([0-9.]+)"\)} $text -> slice_insertion

    set port_net  [[$block findBTerm clk_smp] getNet]
    set port_buffer [[lindex [$port_net getITerms] 0] getInst]
    set smp_net   [[$port_buffer findITerm Y] getNet]
    # The sample clock's port buffer drives two branches: the top's tree and
    # the slices' feed. Either may have gained delay buffers or repeaters in an
    # earlier round (run C3's first round put two delay buffers ahead of the
    # feed), so the feed is the branch whose buffers reach a slice. The record
    # macros, also blocks, hang on the top's tree, so slices are told by master.
    proc reaches_slice {iterm} {
        set pins [list $iterm]
        for {set depth 0} {$depth < 64 && [llength $pins]} {incr depth} {
            set next {}
            foreach pin $pins {
                set inst [$pin getInst]
                if {[[$inst getMaster] getName] in $::blocks} {
                    return 1
                }
                # The tree builder's dummy loads (clkload) drive nothing
                if {![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                foreach load [$output getITerms] {
                    if {[$load isInputSignal]} {
                        lappend next $load
                    }
                }
            }
            set pins $next
        }
        return 0
    }

    set slice_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $blocks} {
            set pin [$inst findITerm clk_smp]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                lappend slice_pins $pin
            }
        }
    }
    set top_roots {}
    set feed_pin ""
    foreach iterm [$smp_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[reaches_slice $iterm]} {
            set feed_pin $iterm
        } else {
            lappend top_roots $iterm
        }
    }
    if {![llength $top_roots] || $feed_pin eq "" || ![llength $slice_pins]} {
        error "balance: the sample clock's top tree, slice feed or slice pins were not found"
    }

    # The top's trees, the main tree and the ingress tree, against the slices
    # The ingress tree is held its advance ahead of the others
    proc reaches_ingress {iterm} {
        set inst [$iterm getInst]
        for {set depth 0} {$depth < 64} {incr depth} {
            if {[$inst getName] eq "clkbuf_south_clk_smp"} {
                return 1
            }
            if {![string match BUF* [[$inst getMaster] getName]]} {
                return 0
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                return 0
            }
            set loads [lmap load [$output getITerms] {
                expr {[$load isInputSignal] ? $load : [continue]}
            }]
            if {[llength $loads] != 1} {
                return 0
            }
            set inst [[lindex $loads 0] getInst]
        }
        return 0
    }
    set slice_target [expr {[mean_arrival $slice_pins] + $slice_insertion}]
    set groups {}
    set target $slice_target
    foreach top_root $top_roots {
        set top_net [[[$top_root getInst] findITerm Y] getNet]
        set top_flops [lindex [tree_sinks $top_net] 0]
        foreach gate [lindex [tree_sinks $top_net] 1] {
            lappend top_flops {*}[lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 0]
        }
        set advance [expr {[reaches_ingress $top_root] ? $ingress_advance : 0.0}]
        lappend groups $top_root $top_flops $advance
        set target [expr {max($target, [mean_arrival $top_flops] + $advance)}]
    }
    # A late tree delays the slices' feed, and the other trees follow it
    if {$target > $slice_target} {
        lassign [delay_ahead $feed_pin $slice_pins [expr {$target - $slice_insertion}]] added after
        puts [format "balance: top registers up to %.1f ps, slices %.1f ps (insertion %s), %d feed delay buffers, now %.1f ps" \
            $target $slice_target $slice_insertion $added [expr {$after + $slice_insertion}]]
    }
    foreach {top_root top_flops advance} $groups {
        set before [mean_arrival $top_flops]
        lassign [delay_ahead $top_root $top_flops [expr {$target - $advance}]] added after
        puts [format "balance: target %.1f ps, %d registers below %s at %.1f ps, %d root delay buffers, now %.1f ps" \
            [expr {$target - $advance}] [llength $top_flops] [$top_root getName] $before $added $after]
    }

    # Gated groups against the ungated registers of their clock
    foreach port {clk_smp clk_reg} {
        set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
        lassign [tree_sinks [[$port_buffer findITerm Y] getNet]] free_flops gates
        set free_flops [lmap iterm $free_flops {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
        set target [mean_arrival $free_flops]
        puts [format "balance: %s, %d ungated registers at %.1f ps" $port [llength $free_flops] $target]
        foreach gate $gates {
            set gated_flops [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 0]
            if {![llength $gated_flops]} {
                continue
            }
            set before [mean_arrival $gated_flops]
            lassign [delay_ahead [$gate findITerm CLK] $gated_flops $target] added after
            puts [format "balance: %s, %d registers at %.1f ps, %d delay buffers, now %.1f ps" \
                [$gate getName] [llength $gated_flops] $before $added $after]
        }
    }
}

# The port budgets count from the mean arrival, which the repair moved
read_constraints $flow_sdc

keep_clock_network 1
report_clock_skew
repair_reports clock

# Clock pins still over the goal, on the estimate
set over {}
foreach net [clock_network_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [pin_slew $iterm] > $clock_slew_goal} {
            lappend over [format "%-60s %6.1f" [$iterm getName] [pin_slew $iterm]]
        }
    }
}
puts "clock: [llength $over] clock pins over $clock_slew_goal ps at SS"
puts [join [lrange $over 0 19] "\n"]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds each register on a path to or from a port of the sample
# clock to within 5% of the period (47.1 ps) of those registers' mean clock
# arrival. In run C3, 111 of the 512 input registers sat on leaves 60 ps
# ahead of the mean at SS, which the clock repeaters on other branches had
# moved. In the third round, a leaf whose port registers are early by more
# than the port tolerance gets delay buffers ahead of its leaf buffer.
set port_tolerance 25.0
set port_late_limit 35.0

# Registers that a port reaches through logic alone, found in the database:
# forward from inputs, back from outputs, through cells that have no clock
# pin. Blocks and macros end a search.
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]
                  && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc port_registers {inputs outputs} {
    set block [ord::get_db_block]
    set found {}
    set seen {}
    set front {}
    foreach bterm [$block getBTerms] {
        foreach pattern $inputs {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend front [$bterm getNet]
            }
        }
    }
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
                    continue
                }
                dict set seen $inst 1
                if {[is_register $inst]} {
                    dict set found $inst 1
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    set seen {}
    set front {}
    foreach bterm [$block getBTerms] {
        foreach pattern $outputs {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend front [$bterm getNet]
            }
        }
    }
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            set driver [net_driver $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            dict set seen $inst 1
            if {[is_register $inst]} {
                dict set found $inst 1
                continue
            }
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    lappend next [$in getNet]
                }
            }
        }
        set front $next
    }
    return [dict keys $found]
}

if {$repair_round == 3} {
    keep_clock_network 0
    set port_flops [port_registers {smp_valid* smp_data* trg_arm trg_holdoff} {trg_rec_valid trg_rec_data*}]
    set leaves {}
    foreach inst $port_flops {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$clock_pin getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        dict lappend leaves [[$driver getInst] getName] $clock_pin
    }
    set all_pins [concat {*}[dict values $leaves]]
    set port_mean [mean_arrival $all_pins]
    puts [format "ports: %d port registers on %d leaves, mean arrival %.1f ps at SS" \
        [llength $all_pins] [dict size $leaves] $port_mean]
    # Registers late of the mean are not helped by delay on their own leaf.
    # The ingress registers, most of the port registers and on a tree held
    # ahead of the rest, take the delay instead, which lifts the mean: in
    # run T13 the trigger port registers sat 54 ps after the mean at SS,
    # against 47 ps, and the input hold into u_record_out.arm missed by 5 ps
    # at FF.
    set ingress_pins {}
    set south_input [[$block findInst clkbuf_south_clk_smp] findITerm A]
    set ingress_flops [lindex [tree_sinks [[[$block findInst clkbuf_south_clk_smp] findITerm Y] getNet]] 0]
    foreach pin $all_pins {
        if {[lsearch -exact $ingress_flops $pin] >= 0} {
            lappend ingress_pins $pin
        }
    }
    set latest 0.0
    foreach pin $all_pins {
        set latest [expr {max($latest, [pin_arrival $pin])}]
    }
    set late [expr {$latest - $port_mean}]
    puts [format "ports: latest port register %.1f ps after the mean, %d of %d on the ingress tree" \
        $late [llength $ingress_pins] [llength $all_pins]]
    if {$late > $port_late_limit && [llength $ingress_pins]} {
        set share [expr {double([llength $ingress_pins]) / [llength $all_pins]}]
        set ingress_mean [mean_arrival $ingress_pins]
        set target [expr {$ingress_mean + ($late - $port_late_limit) / $share}]
        lassign [delay_ahead $south_input $ingress_pins $target] added after
        set port_mean [mean_arrival $all_pins]
        # The latest register may sit on the ingress tree and move with it
        set latest 0.0
        foreach pin $all_pins {
            set latest [expr {max($latest, [pin_arrival $pin])}]
        }
        puts [format "ports: ingress tree from %.1f to %.1f ps with %d delay buffers, mean now %.1f ps, latest %.1f ps after it" \
            $ingress_mean $after $added $port_mean [expr {$latest - $port_mean}]]
    }

    # Leaves early of the mean take delay ahead of their leaf buffer
    dict for {leaf pins} $leaves {
        set before [mean_arrival $pins]
        if {$port_mean - $before <= $port_tolerance} {
            continue
        }
        set leaf_input [[$block findInst $leaf] findITerm A]
        lassign [delay_ahead $leaf_input $pins $port_mean] added after
        puts [format "ports: %s, %d port registers at %.1f ps, %d delay buffers, now %.1f ps" \
            $leaf [llength $pins] $before $added $after]
    }
    puts [format "ports: mean arrival now %.1f ps" [mean_arrival $all_pins]]

    # The port budgets count from the mean arrival
    read_constraints $flow_sdc
    keep_clock_network 1
}

# ----------------------------------------------------------------------------
# Wide clock spacing
# ----------------------------------------------------------------------------

# The channels between the slices hold no rows, so a clock net that crosses
# the slices' height (about 140 um) can take no repeater on its way. Three
# such nets of run C3 read 75 to 91 ps of slew at their far pins at SS on
# the routed wires, against 80 ps. In the third round, a clock net with a
# pin over the wide goal on the extracted wires takes twice the spacing,
# which lowers its coupling capacitance, and is routed again. Twice the
# width as well left 63 Rect Only violations on M4 and M5 that the router
# did not clear in trial T9a, since every routing layer of the kit is
# rectangles only.
set wide_slew_goal 65.0
set forced_nets {}
if {$repair_round == 3} {
    create_ndr -name clock_wide -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
    set wide_rule [$block findNonDefaultRule clock_wide]
    foreach net [clock_network_nets] {
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [pin_slew $iterm])}]
            }
        }
        if {$worst > $wide_slew_goal} {
            $net setNonDefaultRule $wide_rule
            lappend forced_nets $net
            puts [format "clock: %s, %.1f ps at SS, takes the wide spacing" [$net getName] $worst]
        }
    }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The first round repairs the clock alone. Estimates of new clock nets were
# up to 50 ps off their routed delay either way, and hold repair on them
# added 1,475 buffers for misses that the route did not have. The second
# round repairs setup and hold on the extracted clock.
if {$repair_round == 2} {
    repair_timing -setup -setup_margin 10 -skip_gate_cloning
    repair_hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
    repair_reports repaired
}

# The third round starts from the second's extracted layout, on which the
# final stage's figures equalled sign-off's in run C3 (setup -30.4 ps at SS,
# hold -10.7 ps at FF, 25 data pins over 160 ps at SS). Data slew is
# repaired first, to 20% under the limit, since a repair of slew moves
# arrivals that the timing repair then sees.
if {$repair_round == 3} {
    repair_design -slew_margin 20
    repair_timing -setup -setup_margin 10 -skip_gate_cloning
    repair_hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
    repair_reports repaired
}

# Useful skew on the last setup paths: a register that misses setup by a
# few ps after three rounds gets a delay buffer of its own ahead of its clock
# pin, where the paths that it launches and the hold paths into it can give
# up the buffer's delay, about 16 ps at SS; hold repair then restores the
# margin on its inputs (run T13: u_cross.u_boolean.fire[18] -5.7 ps, with
# +137 ps on its launch paths and +27.9 ps of hold into its scan input)
set skew_cell       BUFx2_ASAP7_75t_L
set skew_goal       5.0
set skew_delay      18.0
set skew_limit      20
set skew_count      0
proc register_slack {inst_name pins property} {
    set worst ""
    foreach pin_name $pins {
        set pin [get_pins -quiet $inst_name/$pin_name]
        if {![llength $pin]} {
            continue
        }
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}
if {$repair_round == 4} {
    keep_clock_network 0
    # The paths are read out first, since an inserted buffer invalidates them
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count $skew_limit \
                      -endpoint_path_count 1 -slack_max $skew_goal -sort_by_slack] {
        # Names in odb escape their brackets, so the instance comes from the timer
        if {[catch {get_cells -of_objects [get_property $path endpoint]} cell] || ![llength $cell]} {
            continue
        }
        lappend candidates [list [get_full_name $cell] [sta::sta_to_db_inst $cell] [get_property $path slack]]
    }
    foreach candidate $candidates {
        lassign $candidate inst_name inst slack
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set launch [register_slack $inst_name {Q QN} slack_max]
        set hold [register_slack $inst_name {D SI} slack_min]
        if {$launch eq "" || $hold eq "" || $launch < $skew_delay + 20.0 || $hold < $skew_delay} {
            puts [format "skew: %s at %.1f ps, launch %s ps, hold %s ps, left" $inst_name $slack $launch $hold]
            continue
        }
        set clock_pin [$inst findITerm CLK]
        incr skew_count
        insert_buffer -net [[$clock_pin getNet] getName] -load_pins [get_pins $inst_name/CLK] \
            -buffer_cell $skew_cell -buffer_name clkskew_$skew_count -location [pin_center $clock_pin]
        [[$inst findITerm CLK] getNet] setSigType CLOCK
        puts [format "skew: %s at %.1f ps, launch %.1f ps, hold %.1f ps, one delay buffer" \
            $inst_name $slack $launch $hold]
    }
    puts "skew: $skew_count registers take a delay buffer"
    keep_clock_network 1
}

# The fourth round repairs setup and hold again on the third's extracted
# layout, since each incremental route moves the last paths by a few ps
# (run T13: setup -7.9 to -5.8 ps at SS, hold -0.9 to -1.9 ps at FF)
# On T13's third-round layout the setup repair stopped once with RSZ-0074,
# on a net of the third round whose global route reached one of its two
# pins. The round then goes on with the layout as the repair left it, and
# the final stage and sign-off judge it.
if {$repair_round == 4} {
    if {[catch {repair_timing -setup -setup_margin 10 -skip_gate_cloning} message]} {
        puts "repair: setup repair stopped: $message"
    }
    repair_hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 2
    repair_reports repaired
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The kit's threshold-voltage flavours of a cell share its outline and pin
# shapes and differ only in their implant layers: a cell swapped between
# them keeps its place and its wires.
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
    if {[lrange $cell 1 end] eq [lrange $was 1 end]
        && [footprint [lindex $cell 0]] eq [footprint [lindex $was 0]]} {
        # Same outline, pins and place: its wires stay
        incr swapped
        continue
    }
    if {[lindex $cell 0] ne [lindex $was 0]} {
        incr resized
    } else {
        incr moved
    }
    dict set touched $name 1
}
dict for {name cell} $start_cells {
    if {![dict exists $end_cells $name]} {
        incr removed
    }
}
puts "repair: $added cells added, $resized resized, $swapped swapped in flavour, $moved moved, $removed removed"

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
foreach net $forced_nets {
    if {[lsearch -exact $rerouted $net] < 0} {
        lappend rerouted $net
    }
}
puts "repair: [llength $rerouted] nets to route again"

# ----------------------------------------------------------------------------
# Route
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
# so each new net is made again, with its pins, after the start.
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
        set inst [$iterm getInst]
        set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch [lindex $kept 0]
        $net setDoNotTouch [lindex $kept 1]
    }
}
destroy_wires $changed_nets
keep_clock_network 1
global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt

# The detailed route, antenna repair and fill run in a session of their
# own, from the database as it stands here. In run C3's second round the
# router stopped with DRT-1231 and, run again in the same session, kept 145
# violations through 64 passes that did not change them.
write_db ${base}_groute.odb
set ::env(ROUTE_INPUT) ${base}_groute.odb
set ::env(ROUTE_ATTEMPT) 1
exec -ignorestderr openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit \
    flow/top_route_finish.tcl >@ stdout 2>@ stderr
