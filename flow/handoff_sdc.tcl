# ============================================================================
# handoff_sdc.tcl : stand-alone SDC of one mode and corner
# ============================================================================

# The mode's SDC places its port budgets with -reference_pin on a register
# near the mean clock arrival, found by the sign-off command's procedures.
# The hand-off SDC carries that register's arrival at this corner as a
# number instead: the late arrival for -max delays and the early one for
# -min, as the timer takes them. Port slacks are written for the check of
# the result in handoff_sdc_compare.tcl.

source flow/handoff_open.tcl

set mode $::env(MODE)
set out  $::env(OUT)
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

set raw $::env(WORK)/[file tail $out].raw
write_sdc -no_timestamp -digits 3 $raw
set file [open $raw]
set lines [split [string trimright [read $file]] "\n"]
close $file

# The writer's own banner gives way to the hand-off file's
if {[string match "*Created by write_sdc*" [lindex $lines 1]]} {
    set lines [lrange $lines 3 end]
}

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------

set delay_pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}

set references {}
foreach line $lines {
    if {[regexp $delay_pattern $line -> command value clock flags pin_name rest]} {
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin_name} {
            error "handoff_sdc: $clock has two reference pins, [dict get $references $clock] and $pin_name"
        }
        dict set references $clock $pin_name
    } elseif {[string match "*-reference_pin*" $line]} {
        error "handoff_sdc: unparsed line: $line"
    }
}

set arrivals {}
dict for {clock pin_name} $references {
    set pin [get_pins $pin_name]
    set clocks [lsort -unique [lmap each [get_property $pin clocks] {get_full_name $each}]]
    if {$clocks ne [list $clock]} {
        error "handoff_sdc: $pin_name is clocked by {$clocks}, not $clock alone"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set mean  [mean_clock_arrival $clock]
    dict set arrivals $clock [list $pin_name $early $late $mean]
    puts [format "handoff_sdc %s %s %s reference %s early %.3f late %.3f mean %.3f ps" \
        $design $mode $corner $clock $early $late $mean]
}

# ----------------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------------

set name [file tail $out]
set file [open $out.tmp w]
puts $file "# [string repeat = 76]"
puts $file "# $name : $design, $mode mode at $corner, stand-alone"
puts $file "# [string repeat = 76]"
puts $file ""
puts $file "# Written by make handoff from $::env(SDC) on [file tail $::env(INPUT)]"
puts $file "# and its SPEF at $corner. Units are ps and fF."
puts $file "#"
puts $file "# Port delays count from each clock's arrival at a reference register near"
puts $file "# the mean of its registers, late for -max and early for -min, as measured"
puts $file "# on this layout at this corner."
puts $file "#"
puts $file [format "# %-9s %-42s %8s %8s %8s" Clock "Reference register" Early Late Mean]
dict for {clock values} $arrivals {
    lassign $values pin_name early late mean
    puts $file [format "# %-9s %-42s %8.1f %8.1f %8.1f" $clock $pin_name $early $late $mean]
}
puts $file ""
dict for {clock values} $arrivals {
    lassign $values pin_name early late
    puts $file [format "set reference_arrival(%s,min) %.3f" $clock $early]
    puts $file [format "set reference_arrival(%s,max) %.3f" $clock $late]
}
puts $file ""

# An input's data leaves the reference later by its arrival, and an output's
# data is needed later by it
foreach line $lines {
    if {![regexp $delay_pattern $line -> command value clock flags pin_name rest]} {
        puts $file $line
        continue
    }
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set sides [regexp -all -inline -- {-(?:min|max)\M} $flags]
    if {![llength $sides]} {
        set sides {-min -max}
    }
    regsub -all -- {-(?:min|max)\M ?} $flags {} flags
    foreach side $sides {
        set side_name [string range $side 1 end]
        puts $file "$command \[expr {$value $sign \$reference_arrival($clock,$side_name)}\] -clock \[get_clocks {$clock}\] $side[string trimright $flags] $rest"
    }
}
close $file
file rename -force $out.tmp $out

write_port_slacks $::env(SLACKS)
