# ============================================================================
# top_eco_rounds.tcl : the top ECO's changes timed and repaired on their
#                      global routes
# ============================================================================

# The top ECO's changes timed on their global routes, each round in a
# fresh session. In the session that made the changes, the timing on their
# global routes read setup +10.5 ps at SS on run E9, where a fresh session
# reads -13.0 ps on the same database and the detailed route of run E8 came
# out at -13.6 ps: the nets that a session has changed are estimated again
# from placement when it is timed. Where a round misses, it repairs on the
# global routes, routes its changes incrementally, writes its database and
# starts the next round's session, up to eco_route_rounds. The last one
# writes 7_eco.rounds.odb and the change counts.

set corners {ss tt ff}
set ::clock_tree_built 1
source flow/top_open.tcl
source flow/top_clock_nets.tcl
source flow/eco_figures.tcl

set out    $::env(OUT)
set base   [file rootname $out]
set report $::env(REPORT_DIR)/$::env(STAGE)
set block  [ord::get_db_block]

# The input's snapshot, the nets routed again and the figures so far, and
# the round's own state after the first
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 0}]
source $base.repair.tcl
if {$round > 0} {
    source $base.round$round.tcl
}
source flow/top_eco_procs.tcl

read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set slew_limit  [sta::max_slew_check_limit]
set slew_target [expr {$slew_limit * (100 - $eco_slew_margin) / 100.0}]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {![grt::have_routes]} {
    error "the database holds no global routes"
}
set_wire_rc -clock -layer M5
set_estimate_wire_rc
keep_clock_network 1

# Fill comes out ahead of the timing: once the global routes are estimated,
# a cell removed marks nets for a new estimate, and the repair then stops
# on EST-0104 (inconsistent parasitics state). It goes back in ahead of
# the incremental route or the last write.
remove_fillers

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------

time_on_global_routes $rerouted
# The port budgets count from the register that sign-off picks on the
# extracted clock, which the constraints read above had no parasitics for
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set routed [eco_figures $slew_limit $slew_target]
print_figures "globally routed, round $round" $routed
report_checks -scenes ss -path_delay max -group_path_count 10 -format end > $report.groute_setup_$round.rpt

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

# Where the global routes miss setup, slew or hold, the round repairs with
# every net that the ECO has not changed on its extraction and every changed
# net on its global route. Nets that the round changes are estimated from
# placement, as in the first repair: the resizer cannot time them on
# incremental global routes here, since it stops on nets of the routed input
# whose guides miss pins (RSZ-0074, run E11). That estimate is short on nets
# routed around the slices (run E10: +10.5 ps at SS after round 0's repair,
# -8.0 ps on its global routes), so the rounds go on until the global routes
# meet. The changes are placed, filled and routed as after the first repair,
# and the next round's session times them. The global routes read setup at
# SS 9.1 ps short of the detailed route on run E9 (-13.0 against -3.9 ps),
# so a round starts where they read setup under zero, and repairs to the
# setup margin.
if {$round < $eco_route_rounds
    && ([dict get $routed setup_ss] < 0 || [dict get $routed pins_over] > 0
        || [dict get $routed hold_ff] < 0)} {
    set pass_start [layout_snapshot]
    est::set_parasitics_src placement
    if {[dict get $routed pins_over] > 0} {
        repair_design -slew_margin $eco_slew_margin
    }
    if {[setup_slack] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning
    }
    if {[dict get [eco_figures $slew_limit $slew_target] hold_ff] < 0} {
        repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
            -max_buffer_percent $eco_hold_buffer_percent
    }
    print_figures "repaired in round $round" [eco_figures $slew_limit $slew_target]
    legalise $pass_start
    set pass [layout_changes $pass_start [layout_snapshot]]
    set names [dict get $pass rerouted]
    puts "eco: round $round on the global routes: [dict get $pass added] cells added,\
        [dict get $pass resized] resized, [dict get $pass moved] moved,\
        [dict get $pass removed] removed, [llength $names] nets to route again"
    place_fill
    route_incremental $names $report.congestion_$round.rpt
    foreach name $names {
        if {$name ni $rerouted} {
            lappend rerouted $name
        }
    }
    set next [expr {$round + 1}]
    set file [open $base.round$next.tcl w]
    puts $file [list set rerouted $rerouted]
    close $file
    write_db $base.round$next.odb
    set ::env(INPUT) $base.round$next.odb
    set ::env(ROUND) $next
    exec -ignorestderr openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit \
        flow/top_eco_rounds.tcl >@ stdout 2>@ stderr
    exit
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Counted against the routed input, fill left out
set changes [layout_changes $start [layout_snapshot]]
place_fill
keep_clock_network 1
foreach key {added resized swapped moved removed} {
    set $key [dict get $changes $key]
}
set standard_cells [dict get $before cells]
set changed [expr {$added + $resized + $moved + $removed}]
set allowed [expr {int($eco_change_limit_pct / 100.0 * $standard_cells)}]
puts "eco: $added cells added, $resized resized ($swapped in flavour only), $moved moved,\
    $removed removed, $changed of $allowed allowed"
puts "eco: [llength $rerouted] nets routed again"

# The figures and counts go to the final session's report
set file [open $report.changes w]
puts $file [list before $before repaired $repaired added $added resized $resized \
    swapped $swapped moved $moved removed $removed allowed $allowed \
    rerouted [llength $rerouted] slew_limit $slew_limit slew_target $slew_target]
close $file

# The figures on the global routes, for the run's record. The final
# session's report sets the input, the repair's estimate and the routed
# result side by side, as for the slice.
set file [open $report.groute.rpt w]
puts $file "Top ECO on its global routes after $round rounds of repair on them: the"
puts $file "changed nets on their global routes, every other net extracted."
dict for {key value} $routed {
    puts $file [format "%-14s %s" $key $value]
}
close $file

if {$changed > $allowed} {
    error "the ECO changes $changed cells, over the allowance of $allowed"
}

# Every port keeps a net
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} {
        error "port [$bterm getName] lost its net"
    }
}

write_db $base.rounds.odb
