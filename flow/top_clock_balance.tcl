# ============================================================================
# top_clock_balance.tcl : the tree's balance set again on routed parasitics
# ============================================================================
#
# Sourced by the global-route stage after the first route, with parasitics
# from it. The tree stage balanced the gated branches and the top's root
# delay on placement estimates, which take no account of the detours that
# wires make around the slices. On the first route of run T4 the wire from
# the tree's root to one clock gate's delay buffers read 249 ps at FF and the
# gated registers came 158 ps after the ungated ones (hold -116 ps). Here
# each gate's delay buffers are taken out or added until its registers'
# mean arrival is within 8 ps of the ungated mean, and the root delay is
# set again to the slices' pin arrival plus their insertion.

set balance_block [ord::get_db_block]
set balance_tolerance 8.0

proc balance_pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Register clock pins below a net, through buffers, and the gates met
proc balance_sinks {net} {
    set flops {}
    set gates {}
    if {$net eq "NULL"} {
        return [list $flops $gates]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $inst
        } elseif {[string match BUF* $master]} {
            lassign [balance_sinks [[$inst findITerm Y] getNet]] below_flops below_gates
            lappend flops {*}$below_flops
            lappend gates {*}$below_gates
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops [$iterm getName]
        }
    }
    return [list $flops $gates]
}

proc balance_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The delay buffer that drives a pin, if its name has the given prefix
proc balance_delay_driver {iterm prefix} {
    if {[$iterm getNet] eq "NULL"} {
        return ""
    }
    set driver [balance_driver [$iterm getNet]]
    if {$driver ne "" && [string match $prefix* [$driver getName]]} {
        return $driver
    }
    return ""
}

# A buffer taken out: its loads move to its input net. The clock network is
# dont_touch from the tree stage on, which odb enforces on each connection.
proc balance_bypass {buffer} {
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    set in_kept [$in_net isDoNotTouch]
    $in_net setDoNotTouch 0
    $out_net setDoNotTouch 0
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $buffer} {
            continue
        }
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $in_net
        $load setDoNotTouch $kept
    }
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    # The router keeps the net's route until the next route, so the empty net
    # stays until then (removing it crashed the parasitic estimate)
    lappend ::balance_empty_nets [$out_net getName]
    $in_net setDoNotTouch $in_kept
}

# A delay buffer put ahead of the given load pins, beside the first of them
proc balance_add {net loads name} {
    lassign [balance_pin_center [$::balance_block findITerm [lindex $loads 0]]] x y
    set names {}
    foreach load $loads {
        lappend names $load
    }
    # The clock network is dont_touch from the tree stage on
    $net setDoNotTouch 0
    insert_buffer -net [$net getName] -load_pins [get_pins $names] \
        -buffer_cell $::balance_delay_buffer -buffer_name $name -location [list $x $y]
    $net setDoNotTouch 1
    set buffer_net [[$::balance_block findITerm [lindex $loads 0]] getNet]
    $buffer_net setSigType CLOCK
    $buffer_net setDoNotTouch 1
    set buffer [balance_driver $buffer_net]
    $buffer setDoNotTouch 1
    return $buffer
}

set balance_delay_buffer BUFx4_ASAP7_75t_L
set balance_empty_nets {}

# Clock port nets: the outputs of the port buffers
set balance_ports {}
foreach port {clk_smp clk_reg} {
    set port_net [[$balance_block findBTerm $port] getNet]
    set port_buffer [[lindex [$port_net getITerms] 0] getInst]
    dict set balance_ports $port [[$port_buffer findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The parasitic estimate cannot be rebuilt after an edit in this state
# (EST-0104), so every move is chosen from the first route's arrivals and
# the second route gives the result. A gate's registers come at
#   arrival at the head of its delay chain + kept chain delay + gate subtree.
# Each gate may move the head of its chain to a tree net with a load pin
# within 25 um of it, and keep any number of its delay buffers; the choice
# that brings its registers' mean nearest the ungated mean is taken.

proc balance_arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc balance_distance {a b} {
    lassign [balance_pin_center $a] ax ay
    lassign [balance_pin_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nets of the ungated tree below a net, through buffers
proc balance_tree_nets {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        # The ingress and event trees run ahead of the main tree on purpose,
        # and a gate hung on one of them in run T12 loaded an event leaf
        # to 105 ps
        if {[string match BUF* [[$inst getMaster] getName]] && ![string match delaybuf_gate* [$inst getName]]
            && [$inst getName] ni {clkbuf_south_clk_smp clkbuf_event_clk_smp}
            && ![string match delaybuf_event_root* [$inst getName]]} {
            lappend nets {*}[balance_tree_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

set balance_moves {}
dict for {port net} $balance_ports {
    lassign [balance_sinks $net] free_flops gates
    set target [balance_mean $free_flops]
    set tree_nets [balance_tree_nets $net]
    puts "balance: $port [llength $free_flops] ungated registers at [format %.1f $target] ps, [llength $tree_nets] tree nets"
    foreach gate $gates {
        set gated_flops [lindex [balance_sinks [[$gate findITerm GCLK] getNet]] 0]
        if {![llength $gated_flops]} {
            continue
        }
        set clock_in [$gate findITerm CLK]
        set mean [balance_mean $gated_flops]
        set subtree [expr {$mean - [balance_arrival $clock_in]}]
        # The chain from the gate back to its head
        set chain {}
        set head $clock_in
        while {[set buffer [balance_delay_driver $head delaybuf_gate]] ne ""} {
            lappend chain $buffer
            set head [$buffer findITerm A]
        }
        set count [llength $chain]
        set step 0.0
        if {$count} {
            set step [expr {([balance_arrival $clock_in] - [balance_arrival $head]) / $count}]
        }
        set best_error [expr {abs($mean - $target)}]
        set best ""
        foreach candidate $tree_nets {
            set nearest ""
            set nearest_distance 1e9
            foreach iterm [$candidate getITerms] {
                if {![$iterm isInputSignal] || $iterm eq $head} {
                    continue
                }
                set distance [balance_distance $iterm $head]
                if {$distance < $nearest_distance} {
                    set nearest $iterm
                    set nearest_distance $distance
                }
            }
            if {$nearest eq "" || $nearest_distance > 25.0} {
                continue
            }
            for {set keep 0} {$keep <= $count} {incr keep} {
                set predicted [expr {[balance_arrival $nearest] + $keep * $step + $subtree}]
                set error [expr {abs($predicted - $target)}]
                if {$error < $best_error - 4.0} {
                    set best_error $error
                    set best [list $candidate $keep $predicted]
                }
            }
        }
        if {$best eq ""} {
            puts "balance: [$gate getName] [llength $gated_flops] registers at [format %.1f $mean] ps, left as built"
            continue
        }
        lassign $best candidate keep predicted
        lappend balance_moves [list $gate $chain $keep $candidate]
        puts "balance: [$gate getName] [llength $gated_flops] registers at [format %.1f $mean] ps,\
            to [$candidate getName] with $keep of $count delay buffers, predicted [format %.1f $predicted] ps"
    }
}

# ----------------------------------------------------------------------------
# Root delay against the slices
# ----------------------------------------------------------------------------

set text [read [open $block_views/trg_slice_ss.lib]]
set pin_at [string first {pin("clk_smp")} $text]
set path_at [string first max_clock_tree_path $text $pin_at]
regexp -start $path_at {values\("([0-9.]+)"\)} $text -> balance_insertion

set slice_pins {}
foreach inst [$balance_block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        lappend slice_pins [[$inst findITerm clk_smp] getName]
    }
}
set smp_net [dict get $balance_ports clk_smp]
proc balance_top_flops {} {
    lassign [balance_sinks [dict get $::balance_ports clk_smp]] flops gates
    foreach gate $gates {
        lappend flops {*}[lindex [balance_sinks [[$gate findITerm GCLK] getNet]] 0]
    }
    return $flops
}
set slice_mean [expr {[balance_mean $slice_pins] + $balance_insertion}]
set before [balance_mean [balance_top_flops]]

# Each root delay chain hangs on the port buffer's net, one for the main tree
# and one for the ingress tree. Its buffers come out, the one at the root
# first, while the delay taken out stays within its registers' lead over the
# slices. None is added here: a lead that is left is printed and left to hold
# repair.
proc balance_chain {head} {
    set chain [list $head]
    while {1} {
        set next ""
        foreach load [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal] && [string match delaybuf_top_root* [[$load getInst] getName]]} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} {
            return $chain
        }
        lappend chain $next
    }
}

set root_out {}
foreach iterm [$smp_net getITerms] {
    set head [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match delaybuf_top_root* [$head getName]]} {
        continue
    }
    set chain [balance_chain $head]
    lassign [balance_sinks [[[lindex $chain end] findITerm Y] getNet]] flops gates
    foreach gate $gates {
        lappend flops {*}[lindex [balance_sinks [[$gate findITerm GCLK] getNet]] 0]
    }
    set mean [balance_mean $flops]
    set lead [expr {$mean - $slice_mean}]
    foreach load [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        if {[[$load getInst] getName] eq "clkbuf_south_clk_smp"} {
            set lead [expr {$lead + $ingress_advance}]
        }
    }
    set taken 0.0
    set count 0
    foreach buffer [lreverse $chain] {
        if {$lead - $taken <= $balance_tolerance} {
            break
        }
        set delay [expr {[balance_arrival [$buffer findITerm Y]] - [balance_arrival [$buffer findITerm A]]}]
        if {$taken + $delay > $lead + $balance_tolerance} {
            break
        }
        lappend root_out $buffer
        set taken [expr {$taken + $delay}]
        incr count
    }
    puts "balance: [llength $flops] registers below [$head getName] at [format %.1f $mean] ps,\
        $count of [llength $chain] root delay buffers out ([format %.1f $taken] ps)"
}
set removed [llength $root_out]

# ----------------------------------------------------------------------------
# Edits, once every arrival has been read
# ----------------------------------------------------------------------------

# The edits are made by balance_apply, which the stage calls after its own
# repairs, so that every arrival above comes from the first route alone.
set balance_root_out $root_out
proc balance_apply {} {
    foreach move $::balance_moves {
        lassign $move gate chain keep candidate
        set clock_in [$gate findITerm CLK]
        set count [llength $chain]
        # Buffers nearest the gate go first; the head of what is left moves
        for {set i 0} {$i < $count - $keep} {incr i} {
            balance_bypass [lindex $chain $i]
        }
        set new_head $clock_in
        if {$keep} {
            set new_head [[lindex $chain end] findITerm A]
        }
        if {[$new_head getNet] ne $candidate} {
            set inst [$new_head getInst]
            set kept [$inst isDoNotTouch]
            set old_net [$new_head getNet]
            $inst setDoNotTouch 0
            $old_net setDoNotTouch 0
            $candidate setDoNotTouch 0
            $new_head disconnect
            $new_head connect $candidate
            $inst setDoNotTouch $kept
            $old_net setDoNotTouch 1
            $candidate setDoNotTouch 1
        }
    }
    foreach buffer $::balance_root_out {
        balance_bypass $buffer
    }
}

puts "balance: slices at [format %.1f $slice_mean] ps (insertion $balance_insertion ps),\
    top registers at [format %.1f $before] ps, $removed root delay buffers out"
