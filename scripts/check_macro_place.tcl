# ============================================================================
# check_macro_place.tcl : macros of the ECO revision against the base
# ============================================================================

set level $::env(LEVEL)
set base  $::env(BASE)
set eco   $::env(ECO)
puts "Macros of $level, $eco against $base"
foreach file [list $base $eco] {
    if {![file exists $file]} {
        puts "check_macro_place: FAIL, no database $file"
        exit 1
    }
}

# The ECO revision is the session's design, so that a planted fault sees it
# as the other checks' faults see theirs. The base revision is read into a
# database of its own.
read_db $eco
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base
set base_block [[$base_db getChip] getBlock]

if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
    source $::env(FAULTS)
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Master, origin in um and orientation of every block instance
proc macros {block} {
    set dbu [$block getDbUnitsPerMicron]
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        lassign [$inst getOrigin] x y
        dict set found [$inst getName] [list [$master getName] \
            [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            [$inst getOrient]]
    }
    return $found
}

set before [macros $base_block]
set after  [macros $block]
if {[dict size $before] == 0} {
    puts "check_macro_place: FAIL, no macro in $base"
    exit 1
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set fields {master origin orientation}
set differ {}
puts [format "%-24s %-20s %-20s %-6s %s" Macro Master "Origin (um)" Orient Result]
puts [string repeat - 78]
dict for {name place} $before {
    if {![dict exists $after $name]} {
        set result "missing in the ECO revision"
    } else {
        set changes {}
        foreach field $fields was $place now [dict get $after $name] {
            if {$was ne $now} {
                lappend changes "$field $now"
            }
        }
        set result [expr {[llength $changes] ? [join $changes {, }] : "same"}]
    }
    if {$result ne "same"} {
        lappend differ $name
    }
    puts [format "%-24s %-20s %-20s %-6s %s" $name {*}$place $result]
}
dict for {name place} $after {
    if {![dict exists $before $name]} {
        lappend differ $name
        puts [format "%-24s %-20s %-20s %-6s %s" $name {*}$place "not in the base revision"]
    }
}
puts [string repeat - 78]

if {[llength $differ]} {
    puts "check_macro_place: FAIL, [llength $differ] of [dict size $before] macros differ\
          ([join [lrange $differ 0 4] {, }])"
    exit 1
}
puts "check_macro_place: PASS, [dict size $before] macros in place"
