# ============================================================================
# top_global_route.tcl : global routes of the top and repair on them
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source flow/top_open.tcl

set report_dir $::env(REPORT_DIR)
set stage      $::env(STAGE)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/$stage.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Only slew and capacitance are repaired here. Timing repair on these
# parasitics started from -1,854 ps of setup and -710 ps of hold where the
# timer read -82 ps and -116 ps, and its 3,534 resizes made hold worse, so
# it is left out until that difference is understood.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion_design.rpt

check_placement -verbose

global_connect
check_supply_pins

write_db $::env(OUT)

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.drv.rpt

set summary_file $report_dir/$stage.summary
file delete $summary_file
foreach corner $corners {
    foreach delay {max min} {
        report_checks -scenes $corner -path_delay $delay -group_path_count 1 -format end >> $summary_file
    }
}
report_tns >> $summary_file
report_design_area >> $summary_file
puts [read [open $summary_file]]
