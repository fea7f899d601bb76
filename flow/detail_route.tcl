# ============================================================================
# detail_route.tcl : detailed route of signals and clock
# ============================================================================

set stage_corners {ss ff}
set ::clock_tree_built 1
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# The run stops after route_iterations passes, converged or not, so a
# stalled route ends with its markers in the report instead of running on
detailed_route \
    -droute_end_iter $route_iterations \
    -output_drc $::env(REPORT_DIR)/5_3_route_drc.rpt \
    -output_maze $::env(REPORT_DIR)/5_3_route_maze.log \
    -verbose 1

check_antennas
global_connect

# Open nets and router markers stop the flow
if {![design_is_routed -verbose]} {
    error "nets are left unrouted"
}
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations"
if {$violations} {
    write_db [file rootname $::env(OUT)]_failed.odb
    error "$violations router violations"
}

write_db $::env(OUT)
