# ============================================================================
# hold_census.tcl : the top's hold buffers by path group
# ============================================================================

# For each hold buffer of a routed top, the worst hold path through it at one
# corner gives its group (by startpoint and endpoint), the delay that its
# chain of hold buffers adds on that path, the slack that the path would have
# without the chain, and the clock arrivals at both ends. Inputs: INPUT (a
# routed database), SPEF, CORNER, CONFIG, BLOCK_VIEWS, OUT (the table).

set corners [list [string tolower $::env(CORNER)]]
set ::clock_tree_built 1
source flow/top_open.tcl

# Without a SPEF, as at the tree stage, the placement estimate stands in
if {$::env(SPEF) eq ""} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
}
set out_file $::env(OUT)

set block [ord::get_db_block]
set slice_insts {}
set macro_insts {}
set hold_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        lappend slice_insts [$inst getName]
    } elseif {[[$inst getMaster] isBlock]} {
        lappend macro_insts [$inst getName]
    } elseif {[string match hold* [$inst getName]]} {
        lappend hold_insts [$inst getName]
    }
}
if {[info exists ::env(LIMIT)]} {
    set hold_insts [lrange $hold_insts 0 [expr {$::env(LIMIT) - 1}]]
}
puts "hold_census: [llength $hold_insts] hold buffers, blocks $slice_insts"
if {[llength $hold_insts] == 0} {
    puts "hold_census: FAIL, no hold buffers found"
    exit 1
}

proc pin_owner {pin_name} {
    # Instance part of a hierarchical pin name; a port has none
    set idx [string last / $pin_name]
    if {$idx < 0} {
        return ""
    }
    return [string range $pin_name 0 [expr {$idx - 1}]]
}

proc side_class {pin_name is_start} {
    global slice_insts macro_insts
    set owner [pin_owner $pin_name]
    if {$owner eq ""} {
        return port
    }
    if {$owner in $slice_insts} {
        return slice
    }
    if {$owner in $macro_insts} {
        return macro
    }
    if {[string match u_ingress.* $owner]} {
        return ingress
    }
    return top
}

proc group_of {start end start_clk end_clk} {
    set s [side_class $start 1]
    set e [side_class $end 0]
    set end_pin [lindex [split $end /] end]
    if {$e ne "port" && $e ne "slice" && $end_pin in {SI SE}} {
        return "scan hop ($start_clk)"
    }
    if {$s eq "port"} {
        if {$e eq "ingress"} {
            return "input ports to ingress"
        }
        return "input ports to $e ($end_clk)"
    }
    if {$s eq "ingress" && $e eq "slice"} {
        return "ingress to slices"
    }
    if {$s eq "slice" && $e ne "slice"} {
        return "slice outputs to top ($end_clk)"
    }
    if {$e eq "slice"} {
        return "top to slices ($start_clk)"
    }
    if {$e eq "macro"} {
        return "top to record macros ($start_clk)"
    }
    if {$e eq "port"} {
        return "top to output ports ($start_clk)"
    }
    return "inside the top ($start_clk)"
}

# ----------------------------------------------------------------------------
# Worst hold path through each buffer
# ----------------------------------------------------------------------------

array set group_count {}
array set group_area {}
array set seen_end {}
set rows {}
set unparsed 0
foreach name $hold_insts {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    set y_pin [get_pins -quiet $name/Y]
    if {$y_pin eq ""} {
        incr unparsed
        continue
    }
    set ends [find_timing_paths -path_delay min -through $y_pin -group_path_count 1]
    if {[llength $ends] == 0} {
        set group "no constrained hold path"
        lappend rows [list $name $group "" "" "" "" "" ""]
    } else {
        set pe [lindex $ends 0]
        set start [get_full_name [get_property $pe startpoint]]
        set end   [get_full_name [get_property $pe endpoint]]
        set start_clk [get_property $pe startpoint_clock]
        set end_clk   [get_property $pe endpoint_clock]
        set start_clk [expr {$start_clk eq "" ? "none" : [get_name $start_clk]}]
        set end_clk   [expr {$end_clk eq "" ? "none" : [get_name $end_clk]}]
        set slack [get_property $pe slack]
        # Delay of the hold chain on the path: first hold input to last hold output
        set first ""
        set last ""
        set points [get_property $pe points]
        # The first point is the launch clock pin (or the input port), and
        # the second the startpoint's output
        set launch [get_property [lindex $points 0] arrival]
        set start_out [get_property [lindex $points 1] arrival]
        foreach point $points {
            set pin_name [get_full_name [get_property $point pin]]
            if {[string match hold*/A $pin_name] && $first eq ""} {
                set first [get_property $point arrival]
            }
            if {[string match hold*/Y $pin_name]} {
                set last [get_property $point arrival]
            }
        }
        set chain [expr {$first ne "" && $last ne "" ? $last - $first : 0.0}]
        set capture_path [sta::PathEnd_target_clk_path $pe]
        set capture [expr {$capture_path eq "NULL" || $capture_path eq "" ? 0.0 : 1e12 * [sta::Path_arrival $capture_path]}]
        set group [group_of $start $end $start_clk $end_clk]
        lappend rows [list $name $group $start $end $slack $chain $launch $capture $start_out]
    }
    incr group_count($group)
    set group_area($group) [expr {[info exists group_area($group)] ? $group_area($group) + $area : $area}]
}

if {$unparsed > 0} {
    puts "hold_census: FAIL, $unparsed hold buffers without an output pin"
    exit 1
}

# ----------------------------------------------------------------------------
# Table: per group, buffers, area, distinct endpoints and the figures of
# its endpoints (median and worst slack without the chain, clock arrivals)
# ----------------------------------------------------------------------------

proc median {values} {
    set sorted [lsort -real $values]
    set n [llength $sorted]
    if {$n == 0} {
        return 0.0
    }
    return [lindex $sorted [expr {$n / 2}]]
}

set fh [open $out_file w]
puts $fh "# Hold buffers of $::env(INPUT) at corner $::env(CORNER), written by scripts/hold_census.tcl"
puts $fh "# Per buffer: name, group, startpoint, endpoint, slack, chain delay, launch and capture clock arrival, startpoint output arrival (ps)"
foreach row $rows {
    puts $fh [join $row ";"]
}
close $fh

set total [llength $hold_insts]
puts [format "%-36s %7s %6s %9s %6s %11s %11s %9s %9s" Group Buffers Share "Area um2" Ends "Need med" "Need worst" "Launch" "Capture"]
foreach group [lsort [array names group_count]] {
    set needs {}
    set launches {}
    set captures {}
    array unset ends_seen
    foreach row $rows {
        lassign $row name g start end slack chain launch capture start_out
        if {$g ne $group || $end eq ""} {
            continue
        }
        if {[info exists ends_seen($end)]} {
            continue
        }
        set ends_seen($end) 1
        # The delay the path needed: the chain's delay less the slack left
        lappend needs [expr {$chain - $slack}]
        lappend launches $launch
        lappend captures $capture
    }
    set n_ends [array size ends_seen]
    set worst [expr {[llength $needs] ? [lindex [lsort -real $needs] end] : 0.0}]
    puts [format "%-36s %7d %5.1f%% %9.2f %6d %11.1f %11.1f %9.1f %9.1f" $group $group_count($group) \
        [expr {100.0 * $group_count($group) / $total}] $group_area($group) $n_ends \
        [median $needs] $worst [median $launches] [median $captures]]
}
puts "hold_census: $total hold buffers"
