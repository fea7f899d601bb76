# ============================================================================
# top_cts.tcl : clock trees and post-tree repair of the top
# ============================================================================

set corners {ss ff}
source flow/top_open.tcl

set block [ord::get_db_block]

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
# Clock trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, and not at the
# kit's default of 51 ohm/um. The slices' insertion delay comes from their
# timing views, and the builder delays the register tree to match it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 50 \
    -obstruction_aware \
    -repair_clock_nets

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
        if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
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
        if {![string match SDFH* [[$inst getMaster] getName]]} {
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
# Propagated clocks
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 50

detailed_placement
optimize_mirroring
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
