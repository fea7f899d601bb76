# ============================================================================
# top_overflow.tcl : global route overflow allowed in the slices' pin rows
# ============================================================================

# The slices' north pins lie in a gcell row that their obstructions cover on
# M1 to M6, so that the router gives each gcell about one exit a pin and no
# horizontal track there. A few of those gcells can stay one track over
# however the strip above is placed, and the detailed router reaches the
# pins from above. Every other overflowed edge, and more than
# overflow_limit in the pin rows, stops the stage.
set overflow_limit 12

# Route with overflow allowed, then judge the report. GRT writes the report
# only for a route that leaves overflow, so a stale one is removed first.
proc route_with_pin_row_overflow {report args} {
    file delete $report
    global_route -allow_congestion -congestion_report_file $report {*}$args
    check_route_overflow $report
}

proc check_route_overflow {report} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "trg_slice"} {
            set box [$inst getBBox]
            lappend rows [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                              [ord::dbu_to_microns [$box yMax]]]
        }
    }
    if {[llength $rows] != 4} {
        error "route overflow: [llength $rows] slices found, 4 expected"
    }
    if {![file exists $report]} {
        puts "route overflow: none"
        return
    }

    # Each overflowed edge ends with its gcell's box
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set total 0
    set outside 0
    set violations [llength [lsearch -all $lines "violation type:*"]]
    foreach line $lines {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            continue
        }
        incr total
        set in_row 0
        foreach row $rows {
            lassign $row west east north
            if {$x1 >= $west - 0.01 && $x2 <= $east + 0.01 && $y2 <= $north + 0.01 && $y1 >= $north - 1.0} {
                set in_row 1
            }
        }
        if {!$in_row} {
            incr outside
            puts "route overflow outside the slices' pin rows: [string trim $line]"
        }
    }
    puts "route overflow: $total gcell edges, $outside outside the slices' pin rows"
    if {$total != $violations || ($total == 0 && [string trim [join $lines ""]] ne "")} {
        error "route overflow: $violations violations but $total boxes read in $report"
    }
    if {$outside > 0 || $total > $::overflow_limit} {
        error "route overflow: $total gcell edges, $outside outside the slices' pin rows (at most $::overflow_limit in them)"
    }
}
