# ============================================================================
# check_targets.tcl : layout targets that sign-off does not measure
# ============================================================================

set level $::env(LEVEL)
set input $::env(INPUT)
puts "Targets of $level on $input"
if {![file exists $input]} {
    puts "check_targets: FAIL, no database $input"
    exit 1
}
read_db $input

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
    source $::env(FAULTS)
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set slvt_limit_pct     28.0
set slice_aspect       2.0
set slice_utilization  53.0
set utilization_band   2.0
set channel_limit_um   12.0

# An empty limit reports hold buffers alone. The ECO sets 8% of cell area.
set hold_limit_pct ""
if {[info exists ::env(HOLD_LIMIT_PCT)]} {
    set hold_limit_pct $::env(HOLD_LIMIT_PCT)
}

set failures 0
# A pass value of "info" reports a figure that has no limit here
proc result {name pass detail} {
    global failures
    if {$pass eq "info"} {
        set verdict INFO
    } else {
        set verdict [expr {$pass ? "PASS" : "FAIL"}]
    }
    puts [format "%-24s %-5s %s" $name $verdict $detail]
    if {$pass ne "info" && !$pass} {
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc port_name {bterm} {
    return [lindex [split [$bterm getName] "\["] 0]
}

puts [format "%-24s %-5s %s" Check Result Detail]
puts [string repeat - 78]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Standard cells of this level alone: macros, slices, taps, fillers and
# decaps are left out of the counts
set cells 0
set slvt 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set used_area 0.0
set late_area 0.0
set unplaced 0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
    if {[$master getType] ne "CORE_SPACER"} {
        set used_area [expr {$used_area + $area}]
        if {[regexp {^(clkbuf|clkload|hold)} [$inst getName]]} {
            set late_area [expr {$late_area + $area}]
        }
    }
    if {[$master isBlock]} {
        lappend blocks $inst
        continue
    }
    set name [$master getName]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}

result placement [expr {$unplaced == 0 && $cells > 0}] "$cells standard cells, $unplaced instances unplaced"

set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result "SLVT share" [expr {$slvt_pct <= $slvt_limit_pct}] \
    [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells $slvt_pct $slvt_limit_pct]

set hold_pct [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
set hold_detail [format "%d buffers, %.2f um2 of %.2f um2, %.2f%%" $hold_count $hold_area $cell_area $hold_pct]
# On a final base layout the share must leave room under 8% for the ECO's
# own hold buffers, one for each endpoint under +5 ps of hold slack at FF
# or SS (the final stage's ECO report), each of the mean area of the hold
# buffers in place; the top must besides stay at or under 6%, or leave
# that room
set hold_room_pct 8.0
set hold_base_pct [expr {$level eq "saltarello_trg" ? 6.0 : ""}]
set eco_report [file join [file dirname $input] reports 6_final.eco.rpt]
set final_layout [expr {[file tail $input] eq "6_final.odb"}]
if {[info exists ::env(ECO_REPORT)] && $::env(ECO_REPORT) ne ""} {
    set eco_report $::env(ECO_REPORT)
    set final_layout 1
}
if {$hold_limit_pct eq "" && !$final_layout} {
    result "hold buffer area" info "$hold_detail, no limit before the final layout"
} elseif {$hold_limit_pct eq ""} {
    set near ""
    if {[file exists $eco_report]} {
        set channel [open $eco_report]
        foreach line [split [read $channel] "\n"] {
            regexp {^Hold endpoints under \+5 ps at FF or SS\s+(\d+)\s*$} $line -> near
        }
        close $channel
    }
    if {$near eq ""} {
        result "hold buffer area" 0 "$hold_detail; no count of near hold endpoints in $eco_report"
    } else {
        set unit [expr {$hold_count ? $hold_area / $hold_count : 0.0}]
        if {$unit == 0.0} {
            set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
            set unit [expr {[microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
        }
        set room_pct [expr {$cell_area > 0 ? 100.0 * $near * $unit / $cell_area : 0.0}]
        set with_room [expr {$hold_pct + $room_pct}]
        set pass [expr {$with_room < $hold_room_pct || ($hold_base_pct ne "" && $hold_pct <= $hold_base_pct)}]
        set goal [expr {$hold_base_pct eq "" ? "" : "at most $hold_base_pct% or "}]
        result "hold buffer area" $pass [format "%s; %d endpoints under +5 ps at FF or SS take %.2f%% more, %.2f%% in all; limit %sunder %.0f%% with the ECO's" \
            $hold_detail $near $room_pct $with_room $goal $hold_room_pct]
    }
} else {
    result "hold buffer area" [expr {$hold_pct < $hold_limit_pct}] "$hold_detail, limit $hold_limit_pct%"
}

# ----------------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------------

# Side of the die that a pin touches
proc pin_edge {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}

if {$level eq "trg_slice"} {
    set aspect [expr {double([$die dy]) / [$die dx]}]
    result aspect [expr {abs($aspect - $slice_aspect) < 0.001}] \
        [format "%.3f x %.3f um, height over width %.4f" [microns [$die dx]] [microns [$die dy]] $aspect]

    # The outline is sized for the placed cells and macros at 53%, so the
    # clock tree and the hold buffers, which come later, are left out of the
    # judged figure and shown beside it.
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * ($used_area - $late_area) / $core_area}]
    set total [expr {100.0 * $used_area / $core_area}]
    result utilization [expr {abs($utilization - $slice_utilization) <= $utilization_band}] \
        [format "%.1f%% of the core before the tree and hold repair (%.1f%% with them), target %.0f +- %.0f" \
             $utilization $total $slice_utilization $utilization_band]

    set sides {
        smp_valid south smp_data south clk_smp south scan_en south scan_in south
        evt_valid north evt_pos north evt_class north evt_slow north
        cfg_req north cfg_we north cfg_addr north cfg_wdata north cfg_ack north
        cfg_rdata north rst_smp north scan_out north
    }
} else {
    set sides {
        clk_smp south rst_smp_n south smp_valid south smp_data south
        trg_arm north trg_holdoff north trg_rec_valid north trg_rec_data north
        clk_reg east rst_reg_n east reg_req east reg_we east reg_addr east
        reg_wdata east reg_ack east reg_rdata east
        scan_en west scan_in west scan_out west
    }
}

set wrong {}
set unknown {}
set pins 0
set channel_x {}
foreach bterm [$block getBTerms] {
    set port [port_name $bterm]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    if {![dict exists $sides $port]} {
        lappend unknown [$bterm getName]
        continue
    }
    if {[pin_edge $bterm] ne [dict get $sides $port]} {
        lappend wrong [$bterm getName]
    }
    if {$level ne "trg_slice" && $port eq "smp_data"} {
        regexp {\[(\d+)\]} [$bterm getName] -> bit
        set box [$bterm getBBox]
        dict lappend channel_x [expr {$bit / 128}] [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
}
set detail "$pins pins, [llength $wrong] off their edge, [llength $unknown] without a side"
if {[llength $wrong] || [llength $unknown]} {
    append detail " ([join [lrange [concat $wrong $unknown] 0 3] {, }])"
}
result "pin sides" [expr {$pins > 0 && [llength $wrong] == 0 && [llength $unknown] == 0}] $detail

# ----------------------------------------------------------------------------
# Slices at the top
# ----------------------------------------------------------------------------

if {$level ne "trg_slice"} {
    # Sample bus in channel order from west to east, each channel beside the
    # next
    set previous -1
    set order_ok [expr {[dict size $channel_x] == 4}]
    set spans {}
    foreach channel [lsort -integer [dict keys $channel_x]] {
        set xs [lsort -real [dict get $channel_x $channel]]
        if {[lindex $xs 0] <= $previous} {
            set order_ok 0
        }
        set previous [lindex $xs end]
        lappend spans [format "%d: %.1f-%.1f" $channel [microns [lindex $xs 0]] [microns [lindex $xs end]]]
    }
    result "sample bus order" $order_ok "channel spans in um [join $spans {, }]"

    set slices {}
    foreach inst $blocks {
        if {[[$inst getMaster] getName] eq "trg_slice"} {
            set box [$inst getBBox]
            lappend slices [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
        }
    }
    set slices [lsort -integer -index 0 $slices]
    set channels {}
    set channel_ok [expr {[llength $slices] == 4}]
    for {set index 1} {$index < [llength $slices]} {incr index} {
        lassign [lindex $slices [expr {$index - 1}]] x0 x1 y0 y1 west
        lassign [lindex $slices $index] u0 u1 v0 v1 east
        set gap [microns [expr {$u0 - $x1}]]
        if {$gap <= 0.0 || $gap > $channel_limit_um || $v0 != $y0} {
            set channel_ok 0
        }
        lappend channels [format "%s-%s %.2f" $west $east $gap]
    }
    result "slice channels" $channel_ok \
        "[llength $slices] slices in a row, gaps in um [join $channels {, }], limit $channel_limit_um"
}

puts [string repeat - 78]
if {$failures} {
    puts "check_targets: $failures checks failed"
    exit 1
}
puts "check_targets: all checks passed"
