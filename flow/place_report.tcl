# ============================================================================
# place_report.tcl : timing, area and picture of a placed level
# ============================================================================

source flow/open.tcl

estimate_parasitics -placement
set report $::env(REPORT_DIR)/3_place

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

# The loops that the architecture fixes to one cycle come first
utl::redirectFileBegin $report.timing.rpt
foreach {label from to} $loop_paths {
    puts "==== $label"
    set ends {}
    if {$from ne ""} {
        lappend ends -from [get_cells $from]
    }
    if {$to ne ""} {
        lappend ends -to [get_cells $to]
    }
    report_checks -path_delay max {*}$ends -fields {fanout cap slew} -digits 1
}
puts "==== all paths"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format end -group_path_count 20 -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set kinds [dict create]
set vt_cells [dict create L 0 R 0 SL 0]
set cells 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^TAPCELL} [$master getName]]} {
        set kind tap
    } else {
        set kind cell
        incr cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr vt_cells $vt
        }
    }
    dict incr kinds $kind
}
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set file [open $report.area.rpt w]
puts $file [format "%-36s %12s" Figure Value]
puts $file [string repeat - 49]
puts $file [format "%-36s %12.3f x %.3f" "Die, um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $file [format "%-36s %12.1f" "Core area, um2" $core_area]
puts $file [format "%-36s %12d" "Standard cells" $cells]
puts $file [format "%-36s %12d" "Taps and end caps" [dict get $kinds tap]]
puts $file [format "%-36s %12d" "Macros" [dict get $kinds macro]]
puts $file [format "%-36s %12.1f" "Utilization, %" [expr {100 * $used / $core_area}]]
dict for {vt count} $vt_cells {
    puts $file [format "%-36s %12d (%.1f%%)" "Cells of flavour $vt" $count [expr {100.0 * $count / $cells}]]
}
close $file
report_design_area

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -resolution 0.05 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(OUT)
