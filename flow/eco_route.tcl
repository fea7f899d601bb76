# ============================================================================
# eco_route.tcl : detailed route of an ECO revision
# ============================================================================

# Where the router stops with DRT-1231 (a pin without an access point, on
# a net next to a new cell), the nets of those pins lose their wires, the
# database is written again and a fresh session routes it, at most three
# times in all. Run again in the same session, the router kept its
# violations through every later pass.

set stage_corners {ss}
set ::clock_tree_built 1
set ::env(INPUT) $::env(ROUTE_INPUT)

# The top's ECO names top_open.tcl, which reads the slice views
if {[info exists ::env(OPEN)]} {
    set corners $stage_corners
    source $::env(OPEN)
} else {
    source flow/open.tcl
}

set out     $::env(OUT)
set base    [file rootname $out]
set report  $::env(REPORT_DIR)/$::env(STAGE)
set block   [ord::get_db_block]
set attempt $::env(ROUTE_ATTEMPT)

set_routing_layers -signal $signal_layers -clock $clock_layers

# The top keeps its clock nets dont_touch, which odb enforces, so a clock
# net is released while its wires go
proc destroy_wires {nets} {
    foreach net $nets {
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net setDoNotTouch $kept
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

utl::teeStringBegin
set failed [catch {
    detailed_route \
        -droute_end_iter $route_iterations \
        -output_drc $report.route_drc.rpt \
        -verbose 1
} message]
set text [utl::teeStringEnd]
if {$failed} {
    set blocked_nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend blocked_nets [$iterm getNet]
        }
    }
    if {$attempt >= 3 || ![llength $blocked_nets]} {
        error "detailed route failed: $message"
    }
    set blocked_nets [lsort -unique $blocked_nets]
    puts "route: attempt $attempt stopped on [llength $blocked_nets] nets with pins without access:\
        [join [lmap net $blocked_nets {$net getName}] {, }]"
    destroy_wires $blocked_nets
    set retry ${base}_retry$attempt.odb
    write_db $retry
    set ::env(ROUTE_INPUT)   $retry
    set ::env(ROUTE_ATTEMPT) [expr {$attempt + 1}]
    exec -ignorestderr openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit \
        flow/eco_route.tcl >@ stdout 2>@ stderr
    exit
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $report.antenna.rpt]
puts "route: $antennas nets break the antenna rule"
global_connect

# Open nets and router markers stop the flow
if {![design_is_routed -verbose]} {
    error "nets are left unrouted"
}
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations, $attempt attempts"
if {$violations} {
    write_db ${base}_failed.odb
    error "$violations router violations"
}

check_placement -verbose
check_supply_pins
set file [open $report.route w]
puts $file [list attempts $attempt antennas $antennas violations $violations]
close $file
write_db $out
