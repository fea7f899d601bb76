# ============================================================================
# top_global_route.tcl : first global route of the top, slew repair and the
# clock tree's balance on it
# ============================================================================
#
# The first route gives the parasitics that slew and capacitance are
# repaired on and that the tree is balanced again on
# (flow/top_clock_balance.tcl). The edited placement is routed again from
# the start by the next stage, in a session of its own
# (flow/top_global_route_final.tcl): a second global_route in the same
# session kept the first route's usage and detoured the clock tree (the
# ungated registers came 180 ps later). Timing repair is left out here: on
# this version the router's incremental reroute inside repair gave new nets
# detours of up to four times their length (a BUFx24 read 106 fF and the
# next stage 1.3 ns), so that repair worked on figures of -974 ps where the
# route read -82 ps.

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
# First route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/$stage.first.congestion.rpt -verbose

estimate_parasitics -global_routing
top_grt_reports .first

# ----------------------------------------------------------------------------
# Repair and balance on the first route's parasitics
# ----------------------------------------------------------------------------

# The clock network is dont_touch from the tree stage on. The balance reads
# every arrival before slew repair and makes its edits after it, since the
# estimate is not rebuilt after an edit in this state (EST-0104).
source flow/top_clock_balance.tcl
repair_design -slew_margin 20 -cap_margin 10
balance_apply
detailed_placement
check_placement -verbose

global_connect
write_db $::env(OUT)
