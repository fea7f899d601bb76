# ============================================================================
# top_detail_place.tcl : legal placement and placement timing
# ============================================================================

source flow/top_open.tcl

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
mirror_cells
check_placement -verbose

global_connect
check_supply_pins
check_macros
check_halos
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUT)

# ----------------------------------------------------------------------------
# Placement timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set stage $::env(STAGE)

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.drv.rpt

# Cells of the top's own, without taps, end caps and blocks
set block [ord::get_db_block]
set cells 0
set slvt_cells 0
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]

set lines [list \
    [format "die_um          %.3f x %.3f" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]] \
    [format "cells           %d" $cells] \
    [format "cell_area_um2   %.1f" $cell_area] \
    [format "slvt_pct        %.1f" [expr {100.0 * $slvt_cells / $cells}]] \
    [format "free_util_pct   %.1f" [expr {100 * $cell_area / ($core_area - $block_area)}]] \
    [format "setup_wns_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "setup_tns_ps    %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "hold_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
set summary [open $report_dir/$stage.summary w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
report_design_area
