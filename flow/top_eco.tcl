# ============================================================================
# top_eco.tcl : slew, hold and setup repair of the routed top
# ============================================================================

# The first of the top ECO's four sessions: repair, legalisation and the
# incremental global route. top_eco_rounds.tcl then times the changes on
# their global routes and repairs again where these miss, eco_route.tcl
# routes the result in a session of its own, and eco_final.tcl writes and
# times the ECO revision, as for the slice.

set corners {ss tt ff}
set ::clock_tree_built 1
source flow/top_open.tcl
source flow/top_clock_nets.tcl
source flow/eco_figures.tcl
source flow/top_eco_procs.tcl

set out    $::env(OUT)
set base   [file rootname $out]
set report $::env(REPORT_DIR)/$::env(STAGE)
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed input
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the final stage's SPEF serves
# every corner. The constraints are read again on the extracted clock, so
# that the port budgets count from the register nearest the mean arrival,
# as sign-off picks it.
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set slew_limit  [sta::max_slew_check_limit]
set slew_target [expr {$slew_limit * (100 - $eco_slew_margin) / 100.0}]
set before [eco_figures $slew_limit $slew_target]
print_figures before $before

report_checks -scenes ff -path_delay min -group_path_count 20 -format end > $report.before_hold.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -format end > $report.before_setup.rpt
report_check_types -max_slew -violators > $report.before_slew.rpt

# ----------------------------------------------------------------------------
# Start of the repair
# ----------------------------------------------------------------------------

# Fill comes out, so that new and resized cells find room, and goes back in
# ahead of the route. Every cell's master and place, and every net's pins,
# are kept to find what the repair changed.
remove_fillers

set start [layout_snapshot]

# Slices and record macros, by place and status
set start_blocks [block_places]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

# Nets that the repair changes are estimated from placement; every other
# net keeps its extracted parasitics. The signal wires' figures are the
# kit's, scaled as the configuration gives.
set_wire_rc -clock -layer M5
set_estimate_wire_rc
est::set_parasitics_src placement

# The clock network stays as routed: its nets and tree buffers are
# dont_touch through the repair. Clock gates stay free (RSZ-3006).
keep_clock_network 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew first, since buffers on long nets move the arrivals that setup and
# hold repair then see. Setup comes ahead of hold because the routed base
# may miss it at SS, and hold repair leaves alone a path whose setup slack
# would fall under its margin.
repair_design -slew_margin $eco_slew_margin
if {[setup_slack] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning
}
repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $eco_hold_buffer_percent
if {[setup_slack] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning
}

# Hold repair leaves the inputs trg_arm and trg_holdoff into u_record_out
# short of hold at FF (run C8t: -3.7 ps with 10 ps, RSZ-0064), though their
# setup slack is 103 ps. One hold cell at the register's pin mends each: it
# is inserted, then sized up while the pin still misses the margin and its
# setup slack stays above the floor.
set mend_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set mend_setup_floor 20.0
set mend_count 0
unset_dont_use $hold_cells
# The paths are read out first, since an inserted cell invalidates them
set mend_pins {}
foreach path [find_timing_paths -path_delay min -scenes ff -slack_max $eco_hold_margin \
                  -group_path_count 50 -endpoint_path_count 1] {
    lappend mend_pins [get_full_name [get_property $path endpoint]]
}
foreach name $mend_pins {
    if {[get_property [get_pins $name] slack_max] < $mend_setup_floor + 10.0} {
        continue
    }
    incr mend_count
    set buffer hold_mend_$mend_count
    if {[catch {insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
                    -load_pins [get_pins $name] -buffer_cell [lindex $mend_cells 0] \
                    -buffer_name $buffer -net_name ${buffer}_net} message]} {
        puts "eco: $name not mended: $message"
        continue
    }
    set chosen [lindex $mend_cells 0]
    foreach cell [lrange $mend_cells 1 end] {
        if {[get_property [get_pins $name] slack_min] >= $eco_hold_margin} {
            break
        }
        replace_cell [get_cells $buffer] $cell
        if {[get_property [get_pins $name] slack_max] < $mend_setup_floor} {
            replace_cell [get_cells $buffer] $chosen
            break
        }
        set chosen $cell
    }
    puts [format "eco: %s mended with %s, hold %.1f ps, setup %.1f ps" $name $chosen \
        [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
}
set_dont_use $hold_cells

set repaired [eco_figures $slew_limit $slew_target]
print_figures repaired $repaired

# ----------------------------------------------------------------------------
# Placement, fill and incremental global route
# ----------------------------------------------------------------------------

legalise $start
set changes [layout_changes $start [layout_snapshot]]
puts "eco: added cells by name: [dict get $changes kinds]"
set rerouted [dict get $changes rerouted]
place_fill
route_incremental $rerouted $report.congestion.rpt

# Every port keeps a net
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} {
        error "port [$bterm getName] lost its net"
    }
}

# The next session reads the snapshot of the input, the nets routed again
# and the figures so far
set file [open $base.repair.tcl w]
puts $file [list set start $start]
puts $file [list set start_blocks $start_blocks]
puts $file [list set rerouted $rerouted]
puts $file [list set before $before]
puts $file [list set repaired $repaired]
close $file
write_db $base.groute.odb
