# ============================================================================
# top_detail_route.tcl : detailed routing on M2 to M7, antennas and fill
# ============================================================================

set ::clock_tree_built 1
source flow/top_open.tcl

set report_dir $::env(REPORT_DIR)
set stage      $::env(STAGE)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args [list \
    -output_drc $report_dir/$stage.drc.rpt \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1]
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A net that breaks the antenna rule gets diodes and the router runs again,
# at most twice. What is left stays in the log and in sign-off's report.
for {set round 1} {$round <= 2} {incr round} {
    set antennas [check_antennas -report_file $report_dir/$stage.antenna$round.rpt]
    puts "antenna round $round: $antennas nets break the rule"
    if {$antennas == 0} {
        break
    }
    repair_antennas
    detailed_route {*}$route_args
}

# The routed database is kept before fill, so that a failure from here on
# costs no second route
write_db [file rootname $::env(OUT)]_unfilled.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Rows take the fill of their cells' threshold voltage, so each fill cell is
# listed in every flavour that the top uses
set fillers {}
foreach vt $vts {
    foreach cell $fill_cells {
        lappend fillers [regsub {_L$} $cell _$vt]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

# Open nets and router markers are reported, and the database is written
# either way, so that sign-off reads and counts them
if {![design_is_routed -verbose]} {
    puts "route: nets are left unrouted"
}
puts "route: [drt::detailed_route_num_drvs] router violations"

write_db $::env(OUT)
