# ============================================================================
# top_cts.tcl : clock trees and post-tree repair of the top
# ============================================================================

set corners {ss ff}
source flow/top_open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Record macros off the tree builder
# ----------------------------------------------------------------------------

# The tree builder puts macros and hardened blocks on one macro tree, which
# clocks the record macros well ahead of the registers they talk to. Their
# clock pins are taken off here and joined to the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        set pin [$inst findITerm clk]
        dict set macro_clocks $inst [$pin getNet]
        $pin disconnect
    }
}

# ----------------------------------------------------------------------------
# Slices off the tree builder
# ----------------------------------------------------------------------------

# The tree builder put the slices and the clock gates on one macro tree and
# delayed only the ungated register tree to the slices' insertion, so the
# gated registers ran 400 ps ahead of the rest. The slices are fed by a tree
# of their own, built below, and the top's tree is delayed to match them.
set slice_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        set pin [$inst findITerm clk_smp]
        lappend slice_clocks $pin
        $pin disconnect
    }
}

# ----------------------------------------------------------------------------
# Placement buffers off the clock nets
# ----------------------------------------------------------------------------

# Repair during placement splits and rebuffers the clock nets, and most of
# all the gated ones. The tree builder then starts a subtree at every such
# buffer, and a gated register ended 600 ps down a chain of five subtrees.
# Those buffers are removed, so that each clock net gets one tree.
set clock_buffers_found {}
set nets {}
foreach port {clk_smp clk_reg} {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
    set next_nets {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend clock_buffers_found [$inst getName]
                lappend next_nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend next_nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    set nets $next_nets
}
puts "clock: [llength $clock_buffers_found] placement buffers on clock nets"
if {[llength $clock_buffers_found]} {
    remove_buffers {*}$clock_buffers_found
}

# ----------------------------------------------------------------------------
# Ingress registers on a tree of their own
# ----------------------------------------------------------------------------

# The ingress registers stand in the strip under the slices. On one tree with
# the rest, the tree builder ran eight clock nets north and south across the
# slices, where no repeater can stand, and one of them broke the clock slew
# limit after routing. They hang on a buffer beside the clock port instead,
# whose net gets a tree of its own in the strip.
set slices_south [expr {1 << 30}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        set slices_south [expr {min($slices_south, [[$inst getBBox] yMin])}]
    }
}
set smp_port_net [[$block findBTerm clk_smp] getNet]
set south_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_south_clk_smp]
set south_net [odb::dbNet_create $block clknet_south_clk_smp]
$south_net setSigType CLOCK
[$south_buffer findITerm Y] connect $south_net
set south_flops 0
foreach iterm [$smp_port_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $south_buffer && [$iterm isInputSignal] && [[$inst getBBox] yMax] <= $slices_south} {
        $iterm disconnect
        $iterm connect $south_net
        incr south_flops
    }
}
set port_box [[$block findBTerm clk_smp] getBBox]
$south_buffer setLocation [expr {[$port_box xMin] + [ord::microns_to_dbu 4.0]}] [expr {$slices_south / 2}]
$south_buffer setPlacementStatus PLACED
puts "clock: $south_flops ingress registers on [$south_net getName]"

# On the sample clock's net, the buffer would be a sink of the main tree and
# take its leaf latency. It stays off that net while the trees are built,
# under a clock of its own.
create_clock -name clk_smp_south -period 941 [get_pins clkbuf_south_clk_smp/Y]

# ----------------------------------------------------------------------------
# Event registers on a tree of their own
# ----------------------------------------------------------------------------

# On the main tree's leaves the registers that take the slices' events were
# clocked up to 57 ps after the trigger registers that they feed, which set
# the top's worst setup paths in run T10, and after the slices launch the
# events, which took a fifth of the hold buffers. They get a tree of their
# own, which is balanced ahead of the main tree below.
set event_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_event_clk_smp]
set event_net [odb::dbNet_create $block clknet_event_clk_smp]
$event_net setSigType CLOCK
[$event_buffer findITerm Y] connect $event_net
set event_flops 0
set sum_x 0
set sum_y 0
foreach iterm [$smp_port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match $event_registers [$inst getName]]} {
        $iterm disconnect
        $iterm connect $event_net
        incr event_flops
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
}
if {$event_flops == 0} {
    error "clock: no event registers match $event_registers"
}
$event_buffer setLocation [expr {$sum_x / $event_flops}] [expr {$sum_y / $event_flops}]
$event_buffer setPlacementStatus PLACED
create_clock -name clk_smp_event -period 941 [get_pins clkbuf_event_clk_smp/Y]
puts "clock: $event_flops event registers on [$event_net getName]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, and not at the
# kit's default of 51 ohm/um
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 25 \
    -balance_levels \
    -obstruction_aware \
    -no_insertion_delay \
    -repair_clock_nets
delete_clock [get_clocks clk_smp_south]
delete_clock [get_clocks clk_smp_event]
[$south_buffer findITerm A] connect $smp_port_net
[$event_buffer findITerm A] connect $smp_port_net

# ----------------------------------------------------------------------------
# Record macros onto the register tree
# ----------------------------------------------------------------------------

# Each macro joins the leaf net of the nearest register that hangs below the
# same root net, which keeps a gated macro behind its own gate.
proc root_net {net} {
    for {set depth 0} {$depth < 4096} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match clkbuf_port_* [$driver getName]]
            || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    error "no clock root above [$net getName]"
}

dict for {macro root} $macro_clocks {
    set pin_box [[$macro findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]
            || [string match $::event_registers [$inst getName]]} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        if {[root_net $leaf] ne $root} {
            continue
        }
        set best $leaf
        set best_distance $distance
    }
    if {$best eq ""} {
        error "no register below [$root getName] for [$macro getName]"
    }
    [$macro findITerm clk] connect $best
    puts "clock: [$macro getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its register"
}

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# A BUFx8 at each clock port takes the tree's root load off the port's
# driver, whose slew would otherwise exceed the clock limit. The tree builder
# stops at a buffer, so they go in after the trees.
proc pin_center {iterm_or_bterm} {
    set box [$iterm_or_bterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set port_nets {}
foreach port {clk_smp clk_reg} {
    set bterm [$block findBTerm $port]
    insert_buffer -net $port -buffer_cell BUFx8_ASAP7_75t_L \
        -buffer_name clkbuf_port_$port -net_name clknet_port_$port -location [pin_center $bterm]
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set net [[$buffer findITerm Y] getNet]
    $net setSigType CLOCK
    dict set port_nets $port $net
}

# ----------------------------------------------------------------------------
# Arrivals of the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# Flop clock pins below a clock net, through buffers, and the clock gates met
proc tree_sinks {net} {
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
            lassign [tree_sinks [[$inst findITerm Y] getNet]] below_flops below_gates
            lappend flops {*}$below_flops
            lappend gates {*}$below_gates
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops [$iterm getName]
        }
    }
    return [list $flops $gates]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Delay buffers ahead of the given load pins of a net, added until the mean
# arrival of the registers below them reaches the target
proc insert_delay {net loads flops target name x y {rounding round}} {
    set block [ord::get_db_block]
    set step 16.0
    set mean [mean_arrival $flops]
    set added 0
    for {set round 0} {$round < 5} {incr round} {
        set ratio [expr {($target - $mean) / $step}]
        set count [expr {$rounding eq "floor" ? int(floor($ratio)) : int(round($ratio))}]
        if {$count <= 0} {
            break
        }
        if {$round == 0} {
            set count 1
        }
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -net [$net getName] -load_pins [get_pins $loads] \
                -buffer_cell $::clock_delay_buffer -buffer_name $name -location [list $x $y]
            set buffer_net [[$block findITerm [lindex $loads 0]] getNet]
            $buffer_net setSigType CLOCK
            foreach iterm [$buffer_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set loads [list [[[$iterm getInst] findITerm A] getName]]
                }
            }
        }
        incr added $count
        estimate_parasitics -placement
        set before $mean
        set mean [mean_arrival $flops]
        set step [expr {max(4.0, ($mean - $before) / $count)}]
    }
    return [list $added $mean]
}

# ----------------------------------------------------------------------------
# Clock gate balance
# ----------------------------------------------------------------------------

# The tree builder's own latency balance (left off by -no_insertion_delay)
# put 967 delay buffers into the sample clock's tree. It hangs each gate on a
# leaf net like a register, so the gated registers come a gate and a subtree
# later than the rest. Each gate moves up the tree to the lowest net that
# clocks it early enough, and delay buffers at its clock input then bring
# the mean arrival of its registers to that of the ungated registers.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set clock_delay_buffer BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# North trunk
# ----------------------------------------------------------------------------

# The sample clock enters at the south edge, and all but the ingress tree
# lies north of the slices. A buffer at each end of the centre channel and
# one on the rows at its middle carry it across, each wire with a single
# load, and the northern one takes the main tree and the gates.
set smp_port_net [dict get $port_nets clk_smp]
lassign [pin_center [$block findBTerm clk_smp]] port_x port_y
set slices_north 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        set slices_north [expr {max($slices_north, [[$inst getBBox] yMax])}]
    }
}
# The tree builder repeats the wire from the port to the root of the main
# tree, which runs across the slices when the root lies east or west of the
# centre channel. Those repeaters come out, since the trunk carries the clock.
set repeaters {}
foreach iterm [$smp_port_net getITerms] {
    set inst [$iterm getInst]
    while {[$iterm isInputSignal] && [string match wire* [$inst getName]]} {
        lappend repeaters [$inst getName]
        set loads [lmap load [[[$inst findITerm Y] getNet] getITerms] {
            expr {[$load isInputSignal] ? $load : [continue]}
        }]
        if {[llength $loads] != 1} {
            break
        }
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
    }
}
puts "clock: [llength $repeaters] repeaters between the port and the tree roots"
if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
}

set north_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_north_clk_smp]
set north_net [odb::dbNet_create $block clknet_north_clk_smp]
$north_net setSigType CLOCK
foreach iterm [$smp_port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $south_buffer} {
        $iterm disconnect
        $iterm connect $north_net
    }
}
[$north_buffer findITerm Y] connect $north_net
$north_buffer setLocation [ord::microns_to_dbu $port_x] [expr {$slices_north + [ord::microns_to_dbu 1.0]}]
$north_buffer setPlacementStatus PLACED

set trunk_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_trunk_clk_smp]
set trunk_net [odb::dbNet_create $block clknet_trunk_clk_smp]
$trunk_net setSigType CLOCK
[$trunk_buffer findITerm A] connect $smp_port_net
[$trunk_buffer findITerm Y] connect $trunk_net
$trunk_buffer setLocation [ord::microns_to_dbu $port_x] [expr {$slices_south - [ord::microns_to_dbu 1.5]}]
$trunk_buffer setPlacementStatus PLACED

# The channel's rows lie between two slices, under a placement blockage but
# for a slot in the second row that the floorplan left for the repeater
set port_dbu [ord::microns_to_dbu $port_x]
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $port_dbu && [$box xMax] > $port_dbu
        && [$box yMin] > $slices_south && [$box yMax] < $slices_north} {
        lappend channel_rows [list [$box yMin] $row]
    }
}
if {[llength $channel_rows] < 2} {
    error "clock: no rows in the centre channel for the trunk repeater"
}
set row [lindex [lsort -integer -index 0 $channel_rows] 1 1]
set channel_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_channel_clk_smp]
set channel_net [odb::dbNet_create $block clknet_channel_clk_smp]
$channel_net setSigType CLOCK
[$channel_buffer findITerm A] connect $trunk_net
[$channel_buffer findITerm Y] connect $channel_net
[$north_buffer findITerm A] connect $channel_net
set row_box [$row getBBox]
set width [[$channel_buffer getMaster] getWidth]
# The slot lies between the two tap cells that the floorplan placed
set left_tap [$block findInst TAP_trunk_slot_left]
set right_tap [$block findInst TAP_trunk_slot_right]
if {$left_tap eq "NULL" || $right_tap eq "NULL"} {
    error "clock: no slot for the trunk repeater in the centre channel"
}
set x [[$left_tap getBBox] xMax]
if {[[$left_tap getBBox] yMin] != [$row_box yMin] || [[$right_tap getBBox] xMin] - $x != $width} {
    error "clock: the slot between the channel's tap cells does not fit the trunk repeater"
}
$channel_buffer setOrient [$row getOrient]
$channel_buffer setLocation $x [$row_box yMin]
$channel_buffer setPlacementStatus FIRM
dict set port_nets clk_smp $north_net
estimate_parasitics -placement

dict for {port net} $port_nets {
    lassign [tree_sinks $net] free_flops gates
    set free_flops [lmap pin $free_flops {expr {[string match $event_registers $pin] ? [continue] : $pin}}]
    set target [mean_arrival $free_flops]
    puts "clock: $port [llength $free_flops] ungated registers at [format %.1f $target] ps"
    foreach gate $gates {
        set gated_flops [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 0]
        if {![llength $gated_flops]} {
            continue
        }
        set clock_in [$gate findITerm CLK]
        set late [expr {[mean_arrival $gated_flops] - $target}]
        set wanted [expr {[get_property [get_pins [$clock_in getName]] arrival_max_rise] - $late}]
        set tap [$clock_in getNet]
        while {$tap ne $net} {
            set driver [net_driver $tap]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set tap [[$driver findITerm A] getNet]
            if {[get_property [get_pins [[$driver findITerm A] getName]] arrival_max_rise] <= $wanted} {
                break
            }
        }
        if {$tap ne [$clock_in getNet]} {
            $clock_in disconnect
            $clock_in connect $tap
        }
        estimate_parasitics -placement

        # The wire from a higher net adds delay, so the gate may climb again
        while {$tap ne $net && [mean_arrival $gated_flops] > $target + 8.0} {
            set driver [net_driver $tap]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set tap [[$driver findITerm A] getNet]
            $clock_in disconnect
            $clock_in connect $tap
            estimate_parasitics -placement
        }
        set result [insert_delay $tap [list [$clock_in getName]] $gated_flops $target \
            delaybuf_gate {*}[pin_center $clock_in]]
        puts "clock: [$gate getName] [llength $gated_flops] registers [format %.1f $late] ps late,\
            on [$tap getName] with [lindex $result 0] delay buffers, now at [format %.1f [lindex $result 1]] ps"
    }
}
estimate_parasitics -placement


dict set port_nets clk_smp $smp_port_net

# ----------------------------------------------------------------------------
# Slice clock feed
# ----------------------------------------------------------------------------

# The slices are fed from the sample clock's port buffer through one buffer
# beside the port and one buffer for each pair of neighbouring slices, in
# the strip under them. The slice's insertion comes from its slow view.
proc slice_insertion {lib_file} {
    set text [read [open $lib_file]]
    set pin_at [string first {pin("clk_smp")} $text]
    set path_at [string first max_clock_tree_path $text $pin_at]
    regexp -start $path_at {values\("([0-9.]+)"\)} $text -> delay
    return $delay
}

set smp_net [dict get $port_nets clk_smp]
set feed_root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_slices_root]
[$feed_root findITerm A] connect $smp_net
set feed_net [odb::dbNet_create $block clknet_slices_root]
$feed_net setSigType CLOCK
[$feed_root findITerm Y] connect $feed_net
lassign [pin_center [$block findBTerm clk_smp]] port_x port_y
$feed_root setLocation [ord::microns_to_dbu $port_x] [ord::microns_to_dbu [expr {$port_y + 2.0}]]
$feed_root setPlacementStatus PLACED

set slice_clocks [lsort -command {apply {{a b} {
    expr {[lindex [pin_center $a] 0] < [lindex [pin_center $b] 0] ? -1 : 1}
}}} $slice_clocks]
foreach {left right} $slice_clocks {
    lassign [pin_center $left] left_x pin_y
    lassign [pin_center $right] right_x
    set name clkbuf_slices_[[$left getInst] getName]
    set branch [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $name]
    set branch_net [odb::dbNet_create $block clknet_[[$left getInst] getName]]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $feed_net
    [$branch findITerm Y] connect $branch_net
    $left connect $branch_net
    $right connect $branch_net
    $branch setLocation [ord::microns_to_dbu [expr {($left_x + $right_x) / 2}]] \
        [ord::microns_to_dbu [expr {$pin_y - 4.0}]]
    $branch setPlacementStatus PLACED
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice balance
# ----------------------------------------------------------------------------

# Each subtree on the sample clock's port buffer, the main tree and the
# ingress tree, is delayed at its root so that its registers are clocked at
# the mean of the slices' pin arrivals plus the slices' insertion.
set insertion [slice_insertion $block_views/trg_slice_ss.lib]
set pin_sum 0.0
foreach pin $slice_clocks {
    set pin_sum [expr {$pin_sum + [get_property [get_pins [$pin getName]] arrival_max_rise]}]
}
set slice_mean [expr {$pin_sum / [llength $slice_clocks] + $insertion}]
set top_flops {}
set subtrees {}
foreach iterm [$smp_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $feed_root} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
        error "clock: [$iterm getName] hangs on the sample clock's port buffer"
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    lassign [tree_sinks [$output getNet]] flops gates
    foreach gate $gates {
        lappend flops {*}[lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 0]
    }
    lappend top_flops {*}$flops
    set flops [lmap pin $flops {expr {[string match $event_registers $pin] ? [continue] : $pin}}]
    lappend subtrees [$iterm getName] $flops
}
puts "clock: slices at [format %.1f $slice_mean] ps (insertion $insertion ps),\
    top registers at [format %.1f [mean_arrival $top_flops]] ps"

# The delay buffers go beside each root, since a long wire from the port to
# the root behind a BUFx4 broke the clock slew limit
foreach {load flops} $subtrees {
    set mean [mean_arrival $flops]
    set target $slice_mean
    if {$load eq "clkbuf_south_clk_smp/A"} {
        set target [expr {$slice_mean - $ingress_advance}]
    }
    lassign [pin_center [$block findITerm $load]] root_x root_y
    if {$target > $mean + 8.0} {
        # A tree with an advance stops short of its target rather than past it
        set rounding [expr {$target < $slice_mean ? "floor" : "round"}]
        set result [insert_delay $smp_net [list $load] $flops $target delaybuf_top_root $root_x $root_y $rounding]
        puts "clock: [llength $flops] registers below $load at [format %.1f $mean] ps,\
            [lindex $result 0] delay buffers, now at [format %.1f [lindex $result 1]] ps\
            against [format %.1f $target] ps"
    } elseif {$mean > $target + 8.0} {
        puts "clock: the registers below $load arrive [format %.1f [expr {$mean - $target}]] ps after [format %.1f $target] ps"
    }
}

# The event tree, below the north trunk, is delayed at its root to its
# advance ahead of the slices
set event_pins [lindex [tree_sinks $event_net] 0]
set event_mean [mean_arrival $event_pins]
set event_target [expr {$slice_mean - $event_advance}]
if {$event_target > $event_mean + 8.0} {
    lassign [pin_center [$event_buffer findITerm A]] root_x root_y
    set result [insert_delay [[$event_buffer findITerm A] getNet] [list clkbuf_event_clk_smp/A] \
        $event_pins $event_target delaybuf_event_root $root_x $root_y floor]
    puts "clock: [llength $event_pins] event registers at [format %.1f $event_mean] ps,\
        [lindex $result 0] delay buffers, now at [format %.1f [lindex $result 1]] ps\
        against [format %.1f $event_target] ps"
} else {
    puts "clock: [llength $event_pins] event registers at [format %.1f $event_mean] ps\
        against [format %.1f $event_target] ps"
}

# ----------------------------------------------------------------------------
# Record macro clock taps
# ----------------------------------------------------------------------------

# A record macro on a leaf net was clocked 50 to 90 ps after the registers
# that write it, and its inputs took a tenth of the hold buffers. Each macro
# gets a buffer of its own on the tree net above its leaf whose arrival, with
# about 30 ps for the buffer and its wire, comes nearest to the advance ahead
# of the top's registers. The tap is chosen once, on the estimate.
set macro_target [expr {[mean_arrival $top_flops] - $macro_advance}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set leaf [$clock_pin getNet]
    set tap $leaf
    set best_error 1e9
    set net $leaf
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
            break
        }
        set arrival [get_property [get_pins [[$driver findITerm Y] getName]] arrival_max_rise]
        set error [expr {abs($arrival + 30.0 - $macro_target)}]
        if {$error < $best_error} {
            set tap $net
            set best_error $error
        }
        # The trunk below the north strip runs across the slices
        if {[$driver getName] eq "clkbuf_north_clk_smp"} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set name clkbuf_macro_[string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $name]
    set buffer_net [odb::dbNet_create $block clknet_macro_[string map {. _} [$inst getName]]]
    $buffer_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $buffer_net
    [$buffer findITerm Y] connect $buffer_net
    [$buffer findITerm A] connect $tap
    # Halfway along the wire from the tap's driver, which halves its delay
    lassign [pin_center $clock_pin] pin_x pin_y
    lassign [pin_center [[net_driver $tap] findITerm Y]] tap_x tap_y
    $buffer setLocation [ord::microns_to_dbu [expr {($pin_x + $tap_x) / 2}]] \
        [ord::microns_to_dbu [expr {($pin_y + $tap_y) / 2}]]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    puts "clock: [$inst getName] on [$tap getName] (was [$leaf getName]), at\
        [format %.1f [get_property [get_pins [$clock_pin getName]] arrival_max_rise]] ps\
        against [format %.1f $macro_target] ps"
}

# ----------------------------------------------------------------------------
# Clock network kept
# ----------------------------------------------------------------------------

# Timing repair removed the root delay buffer and resized tree buffers, which
# undid the balance, so every buffer and net of the clock network is kept
# as built from here on. The clock gates stay free: a dont_touch gate
# stopped repair_design with RSZ-3006 on a net to its enable.
proc keep_clock_network {net} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} $master]} {
            continue
        }
        if {[string match BUF* $master]} {
            $inst setDoNotTouch 1
        }
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
            keep_clock_network [$output getNet]
        }
    }
}
global_connect
foreach port {clk_smp clk_reg} {
    keep_clock_network [[$block findBTerm $port] getNet]
}

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival, which the delays moved
read_constraints $flow_sdc
estimate_parasitics -placement
set top_mean [mean_arrival $top_flops]
puts "clock: top registers at [format %.1f $top_mean] ps after the balance"

report_clock_skew
report_clock_latency -include_internal_latency

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Gate cloning copied a leaf clock buffer onto a register's output net once,
# which put a weak buffer in the clock path, so it is left out
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -skip_gate_cloning
repair_hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 50

# The tree builder places its buffers at the centre of their sinks, which
# put two of run C6's over a slice or in the centre channel, out of the
# legalizer's reach. Those go to the nearer edge of the strip above or below.
set margin [ord::microns_to_dbu 1.5]
set slices_west [expr {1 << 30}]
set slices_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        set slices_west [expr {min($slices_west, [[$inst getBBox] xMin])}]
        set slices_east [expr {max($slices_east, [[$inst getBBox] xMax])}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y + [$master getHeight] <= $slices_south || $y >= $slices_north
        || $x < $slices_west || $x > $slices_east} {
        continue
    }
    if {$y - $slices_south < $slices_north - $y} {
        set y [expr {$slices_south - [$master getHeight] - $margin}]
    } else {
        set y [expr {$slices_north + $margin}]
    }
    $inst setLocation $x $y
    puts "clock: [$inst getName] moved off the slices' band"
}

detailed_placement
mirror_cells
check_placement -verbose

global_connect
check_supply_pins
check_macros
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUT)

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)
set stage $::env(STAGE)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/$stage.hold.rpt
report_clock_skew > $report_dir/$stage.skew.rpt
report_clock_latency -include_internal_latency >> $report_dir/$stage.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.drv.rpt

set summary_file $report_dir/$stage.summary
file delete $summary_file
foreach corner $corners {
    foreach delay {max min} {
        report_checks -scenes $corner -path_delay $delay -group_path_count 1 -format end >> $summary_file
    }
}
report_tns >> $summary_file
report_worst_slack -max >> $summary_file
report_worst_slack -min >> $summary_file
report_design_area >> $summary_file
puts [read [open $summary_file]]
