# ============================================================================
# top_global_route_final.tcl : global route of the repaired and balanced
# top, from the start, and its timing
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source flow/top_open.tcl

set report_dir $::env(REPORT_DIR)
set stage      $::env(STAGE)

proc top_grt_reports {tag} {
    global report_dir stage corners
    set prefix $report_dir/$stage$tag
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
    set summary_file $prefix.summary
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
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Nets left without pins by the clock balance at global route go
set empty 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} {
        continue
    }
    odb::dbNet_destroy $net
    incr empty
}
puts "global route: $empty nets without pins removed"

# detailed_placement in the stage before set 9,206 cells back to their rows'
# orientation, which the tree stage's mirroring had flipped; routed
# so, the design took 16% more wire (309,520 against 265,890 um) and the
# tree's upper nets detoured (one 36 um net took 498 um of guides).
mirror_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/$stage.congestion.rpt -verbose

global_connect
check_supply_pins

write_db $::env(OUT)

estimate_parasitics -global_routing
top_grt_reports ""
report_clock_latency -include_internal_latency > $report_dir/$stage.latency.rpt
