# ============================================================================
# slice_boundary.tcl : slice port budgets seen from the top
# ============================================================================

# Flat timing of the top with every slice instance on its own netlist and
# SPEF. For each slice port in each instance it gives the port delay that the
# slice's SDC would need to see the top as it is: arrivals at inputs and
# required times at outputs, relative to the mean clock arrival at that
# instance's registers. Hold figures come from the early clock, setup
# figures from the late one; the worst instance of each port group is what
# the slice must meet in all four placements.

source flow/kit.tcl
source scripts/annotation.tcl
suppress_msg 1212

set corner    $::env(CORNER)
set design    $::env(DESIGN)
set instances $::env(BLOCK_INSTANCES)
set out       $::env(OUT)

foreach file [concat $::env(NETLISTS) $::env(TOP_SPEF) $::env(BLOCK_SPEF) $::env(SDC)] {
    if {![file exists $file]} {
        puts "slice_boundary: FAIL, no file $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Views, netlists and parasitics
# ----------------------------------------------------------------------------

foreach lib [kit_cell_libs $corner {L R SL}] {
    read_liberty $lib
}
foreach macro $::env(MACROS) {
    read_liberty [kit_macro_lib $macro]
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $design

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(BLOCK_SPEF)
}

# Required times are read without uncertainty, which the slice's SDC sets
# on its own
set clock  [get_clocks clk_smp]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock

# ----------------------------------------------------------------------------
# Port groups of the slice
# ----------------------------------------------------------------------------

set groups {
    sample_inputs   input  {smp_valid smp_data*}
    config_inputs   input  {rst_smp cfg_req cfg_we cfg_addr* cfg_wdata*}
    scan_inputs     input  {scan_en scan_in*}
    config_outputs  output {cfg_ack cfg_rdata*}
    event_outputs   output {evt_valid* evt_pos* evt_class* evt_slow*}
    scan_outputs    output {scan_out*}
}

proc port_group {port} {
    global groups
    foreach {group direction patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    return ""
}

proc worst_of {pins property} {
    set values {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin ${property}_$edge]
            if {[string is double -strict $value] && abs($value) < 1e20} {
                lappend values $value
            }
        }
    }
    return $values
}

# ----------------------------------------------------------------------------
# Figures by instance and port
# ----------------------------------------------------------------------------

set rows {}
foreach instance $instances {
    set early {}
    set late  {}
    foreach pin [all_registers -clock_pins] {
        if {![string match $instance/* [get_full_name $pin]]} {
            continue
        }
        lappend early [get_property $pin arrival_min_rise]
        lappend late  [get_property $pin arrival_max_rise]
    }
    if {![llength $early]} {
        puts "slice_boundary: FAIL, no registers in $instance"
        exit 1
    }
    set mean_early [expr {[tcl::mathop::+ {*}$early] / double([llength $early])}]
    set mean_late  [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
    puts [format "%s: %d registers, mean clock arrival %.1f ps early, %.1f ps late" \
        $instance [llength $early] $mean_early $mean_late]

    foreach port_pin [get_pins $instance/*] {
        set port [string range [get_full_name $port_pin] [string length $instance/] end]
        set group [port_group $port]
        if {$group eq ""} {
            continue
        }
        set direction [get_property $port_pin direction]
        if {$direction eq "input"} {
            set reached [get_fanout -from $port_pin -flat -pin_levels 1]
        } else {
            set reached [get_fanin -to $port_pin -flat -pin_levels 1]
        }
        set inside {}
        foreach pin $reached {
            if {[string match $instance/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]} {
                lappend inside $pin
            }
        }
        if {![llength $inside]} {
            continue
        }
        if {$direction eq "input"} {
            set arrivals_min [worst_of $inside arrival_min]
            set arrivals_max [worst_of $inside arrival_max]
            if {![llength $arrivals_min]} {
                continue
            }
            set min_delay [expr {[tcl::mathfunc::min {*}$arrivals_min] - $mean_early}]
            set max_delay [expr {[tcl::mathfunc::max {*}$arrivals_max] - $mean_late}]
        } else {
            # Required time at the driver: arrival less slack, per edge
            set hold_required {}
            set setup_required {}
            foreach pin $inside {
                foreach edge {rise fall} {
                    set arrival [get_property $pin arrival_min_$edge]
                    set slack   [get_property $pin slack_min_$edge]
                    if {[string is double -strict $slack] && abs($slack) < 1e20} {
                        lappend hold_required [expr {$arrival - $slack}]
                    }
                    set arrival [get_property $pin arrival_max_$edge]
                    set slack   [get_property $pin slack_max_$edge]
                    if {[string is double -strict $slack] && abs($slack) < 1e20} {
                        lappend setup_required [expr {$arrival + $slack}]
                    }
                }
            }
            if {![llength $hold_required]} {
                continue
            }
            set min_delay [expr {$mean_early - [tcl::mathfunc::max {*}$hold_required]}]
            set max_delay [expr {$period + $mean_late - [tcl::mathfunc::min {*}$setup_required]}]
        }
        lappend rows [list $group $instance $port $min_delay $max_delay]
    }
}

# ----------------------------------------------------------------------------
# Worst instance of each group
# ----------------------------------------------------------------------------

set file [open $out w]
puts $file "Slice port delays seen from the top, corner $corner, [file tail $::env(SDC)]"
puts $file "Relative to the mean clock arrival at each instance's registers; hold with the early clock, setup with the late one."
puts $file ""
puts $file [format "%-16s %-6s %12s %-30s %12s %-30s" Group Dir "Min (ps)" "at" "Max (ps)" "at"]
puts $file [string repeat - 112]
foreach {group direction patterns} $groups {
    set worst_min {}
    set worst_max {}
    foreach row $rows {
        lassign $row row_group instance port min_delay max_delay
        if {$row_group ne $group} {
            continue
        }
        if {$worst_min eq "" || $min_delay < [lindex $worst_min 0]} {
            set worst_min [list $min_delay $instance/$port]
        }
        if {$worst_max eq "" || $max_delay > [lindex $worst_max 0]} {
            set worst_max [list $max_delay $instance/$port]
        }
    }
    if {$worst_min eq ""} {
        puts $file [format "%-16s %-6s %12s" $group $direction "no path"]
        continue
    }
    puts $file [format "%-16s %-6s %12.1f %-30s %12.1f %-30s" $group $direction \
        [lindex $worst_min 0] [lindex $worst_min 1] [lindex $worst_max 0] [lindex $worst_max 1]]
}
puts $file ""
puts $file [format "%-16s %-10s %-24s %10s %10s" Group Instance Port "Min (ps)" "Max (ps)"]
foreach row [lsort -index 3 -real $rows] {
    puts $file [format "%-16s %-10s %-24s %10.1f %10.1f" {*}$row]
}
close $file
puts "slice_boundary: [llength $rows] port pins, table in $out"
