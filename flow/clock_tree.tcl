# ============================================================================
# clock_tree.tcl : clock tree, hold and setup repair
# ============================================================================

set stage_corners {ss ff}
source flow/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2}]
    set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2}]
    return [expr {abs($dx) + abs($dy)}]
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the register files a macro tree of their own,
# clocked well apart from the flops. Their clock pins are taken off here and
# hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend macro_clocks $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average of the lower layers
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Clock port buffer
# ----------------------------------------------------------------------------

# The tree builder hangs its root buffer and a delay buffer, both BUFx12f, on
# the clock port, and the port's driver brought that load to 97 ps of slew at
# SS. A BUFx4 beside the port takes the load and keeps the port's own pin
# capacitance small for the top's tree.
foreach clock_source [get_property [all_clocks] sources] {
    set port_name [get_full_name $clock_source]
    set bterm [$block findBTerm $port_name]
    set box [$bterm getBBox]
    set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    insert_buffer -net $port_name -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name clkbuf_port_$port_name -net_name clknet_port_$port_name \
        -location [list $x $y]
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own beside the leaf buffer nearest to it,
# fed from that leaf's input, so its pins see the same number of buffers as
# the flops do. It is the root buffer and not a copy of the leaf: a BUFx8
# on the two clock pins of a macro gave 91 ps of slew at SS after routing.
proc tree_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set below [tree_leaves [[$inst findITerm Y] getNet]]
        if {[llength $below]} {
            lappend leaves {*}$below
        } else {
            lappend leaves $inst
        }
    }
    return $leaves
}

set macro_buffers 0
foreach {iterm name} $macro_clocks {
    set macro [$iterm getInst]
    set root  [$block findNet $name]
    set leaves [tree_leaves $root]
    set net [$block findNet clknet_[$macro getName]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block clknet_[$macro getName]]
        $net setSigType CLOCK
        if {[llength $leaves]} {
            set nearest [lindex $leaves 0]
            foreach leaf $leaves {
                if {[distance $leaf $macro] < [distance $nearest $macro]} {
                    set nearest $leaf
                }
            }
            set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_[$macro getName]]
            [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
            [$buffer findITerm Y] connect $net
            set box [$iterm getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            incr macro_buffers
        } else {
            odb::dbNet_destroy $net
            set net $root
        }
    }
    $iterm connect $net
}
puts "clock: $macro_buffers macro clock buffers"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints of the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "==== after the tree"
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The hold margin leaves room for a later ECO's extra hold uncertainty and
# for the flat timing of the top, which reads hold inside the slice a few
# ps worse than the slice alone
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent 20
global_connect
detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
puts "==== after repair"
report_clock_skew
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_constraints
check_supply_pins
check_macros
check_halos

write_db $::env(OUT)
