# ============================================================================
# handoff_sdc_compare.tcl : hand-off SDC against its mode's SDC
# ============================================================================

# The stand-alone SDC must time every port as the mode's SDC does, on the
# same layout and corner, and read without the sign-off procedures.

source flow/handoff_open.tcl

read_sdc $::env(HANDOFF_SDC)
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    puts "handoff_sdc_compare: FAIL, $::env(HANDOFF_SDC) loaded the sign-off procedures"
    exit 1
}

set slacks $::env(WORK)/[file tail $::env(HANDOFF_SDC)].slacks
write_port_slacks $slacks

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

proc read_slacks {path} {
    set file [open $path]
    set found {}
    foreach line [split [string trim [read $file]] "\n"] {
        dict set found [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    return $found
}
set expected [read_slacks $::env(SLACKS)]
set measured [read_slacks $slacks]

# A port under case analysis starts no path. Its own slack reads infinite
# with a reference pin and as the bare input delay without one, so it is
# left out.
set file [open $::env(HANDOFF_SDC)]
set constants [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read $file]]
close $file
set constants [lmap {line name} $constants {set name}]
foreach name $constants {
    set expected [dict remove $expected $name]
    set measured [dict remove $measured $name]
}

# Slack of 0.01 ps apart is the rounding of the written arrivals
set tolerance 0.01
set misses {}
set compared 0
if {[lsort [dict keys $expected]] ne [lsort [dict keys $measured]]} {
    lappend misses "port lists differ"
}
dict for {name values} $expected {
    if {![dict exists $measured $name]} {
        continue
    }
    foreach want $values have [dict get $measured $name] side {setup hold} {
        incr compared
        if {$want eq $have} {
            continue
        }
        if {[string is double -strict $want] && [string is double -strict $have]} {
            if {abs($want - $have) > $tolerance} {
                lappend misses [format "%s %s %.3f against %.3f" $name $side $have $want]
            }
        } elseif {$want ne $have} {
            lappend misses "$name $side $have against $want"
        }
    }
}

set label "$design [file tail $::env(HANDOFF_SDC)]"
if {[llength $misses]} {
    puts "handoff_sdc_compare: FAIL, $label, [llength $misses] of $compared slacks differ"
    foreach miss [lrange $misses 0 9] {
        puts "  $miss"
    }
    exit 1
}
puts "handoff_sdc_compare: PASS, $label, $compared slacks within $tolerance ps, [llength $constants] constant ports left out"
