# ============================================================================
# check_handoff.tcl : one Liberty view or SDC of a hand-off folder
# ============================================================================

source flow/kit.tcl
source $::env(CONFIG)
suppress_msg 1212 1010

set folder $::env(FOLDER)/$design
set corner $::env(CORNER)
set item   $::env(ITEM)

proc verdict {label result {detail ""}} {
    puts "check_handoff: $label $result[expr {$detail eq "" ? "" : ", $detail"}]"
}

# Liberty header figures: library name and nominal conditions
proc lib_header {path} {
    set file [open $path]
    set text [read $file 4000]
    close $file
    set header {}
    if {[regexp {library\s*\(\s*"?([^\s")]+)"?\s*\)} $text -> name]} {
        dict set header name $name
    }
    foreach key {nom_voltage nom_temperature} {
        if {[regexp "$key\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
            dict set header $key $value
        }
    }
    return $header
}

# Reads a file with read_liberty or read_sdc and returns its messages
proc read_quietly {command path} {
    sta::redirect_string_begin
    set failed [catch {$command $path} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text "\n$message"
    }
    return [string trim $text]
}

# ----------------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------------

if {$item eq "liberty"} {
    set label "$design liberty $corner"
    set path $folder/${design}_$corner.lib
    if {![file exists $path] || [file size $path] == 0} {
        verdict $label FAIL "no file $path"
        exit 1
    }

    set header [lib_header $path]
    set expected ${design}_$corner
    set kit_lib [lindex [kit_cell_libs [string toupper $corner] $vts] end]
    set kit [lib_header $kit_lib]
    set problems {}
    if {![dict exists $header name] || [dict get $header name] ne $expected} {
        lappend problems "library named [expr {[dict exists $header name] ? [dict get $header name] : {nothing}}], not $expected"
    }
    foreach key {nom_voltage nom_temperature} {
        if {![dict exists $header $key]} {
            lappend problems "no $key"
        } elseif {[dict get $header $key] != [dict get $kit $key]} {
            lappend problems "$key [dict get $header $key], the kit's $corner has [dict get $kit $key]"
        }
    }

    set messages [read_quietly read_liberty $path]
    if {[regexp -nocase {error} $messages]} {
        lappend problems "does not parse: [lindex [split $messages "\n"] 0]"
    } elseif {![llength [get_lib_cells -quiet $expected/$design]]} {
        lappend problems "no cell $design in library $expected"
    }

    if {[llength $problems]} {
        verdict $label FAIL [join $problems "; "]
        exit 1
    }
    verdict $label PASS "library $expected, [dict get $header nom_voltage] V, [dict get $header nom_temperature] C"
    exit 0
}

# ----------------------------------------------------------------------------
# SDC of one mode and corner, read against the netlist
# ----------------------------------------------------------------------------

set mode  $item
set label "$design sdc $mode $corner"
set sdc   $folder/${design}_${mode}_$corner.sdc
set netlist $folder/$design.v
set block_libs {}
if {[info exists blocks]} {
    set block_libs [lmap block $blocks {set path $::env(FOLDER)/$block/${block}_$corner.lib}]
}
foreach path [concat $sdc $netlist $block_libs] {
    if {![file exists $path] || [file size $path] == 0} {
        verdict $label FAIL "no file $path"
        exit 1
    }
}

foreach lib [kit_cell_libs [string toupper $corner] $vts] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [kit_macro_lib $macro]
}
foreach lib $block_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

# The file must stand alone: the sign-off procedures are refused if the
# file tries to source them
set file [open $sdc]
set text [read $file]
close $file
set problems {}
if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text found]} {
    lappend problems "names $found"
}
rename source source_unguarded
proc source {args} {
    if {[string match /opt/signoff/* [lindex $args end]]} {
        error "sources [lindex $args end]"
    }
    uplevel 1 [list source_unguarded {*}$args]
}

set messages [read_quietly read_sdc $sdc]
if {$messages ne ""} {
    lappend problems "read_sdc reported [llength [split $messages "\n"]] messages, first: [lindex [split $messages "\n"] 0]"
}
if {[info commands at_mean_arrival] ne ""} {
    lappend problems "defines at_mean_arrival"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
    lappend problems "no clock"
}

if {[llength $problems]} {
    verdict $label FAIL [join $problems "; "]
    exit 1
}
verdict $label PASS "clocks [join [lsort $clocks] {, }]"
