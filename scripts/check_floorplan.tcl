# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed slice
# ============================================================================
#
# openroad -exit scripts/check_floorplan.tcl, with CONFIG and INPUT set as
# for a flow stage. FAULTS may name a script that damages the design first.

source flow/open.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
    source $::env(FAULTS)
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_aspect      2.0
set target_utilization 53.0
set utilization_band   2.0
set target_top_layer   M6
set target_chains      4
set target_clocks      {clk_smp}
set south_ports        {smp_valid smp_data clk_smp scan_en scan_in}
set north_ports        {evt_valid evt_pos evt_class evt_slow cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata rst_smp scan_out}

set failures 0
proc result {name pass detail} {
    global failures
    puts [format "%-28s %-5s %s" $name [expr {$pass ? "PASS" : "FAIL"}] $detail]
    if {!$pass} {
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

puts [format "%-28s %-5s %s" Check Result Detail]
puts [string repeat - 78]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$height / $width}]
result aspect [expr {abs($aspect - $target_aspect) < 0.001}] \
    [format "%.3f x %.3f um, height over width %.4f" $width $height $aspect]

# Cells, taps and macros over the core, as sign-off counts them
set used 0.0
set macro_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macro_insts $inst
    }
}
set utilization [expr {100 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
    [format "%.1f%% of the core, target %.0f +- %.0f" $utilization $target_utilization $utilization_band]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro stands against a side edge of the core, and its pins face the
# middle of the slice: the mean of its signal pins lies on the middle's side
# of the macro's centre.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macro_insts {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            incr sum $x
            incr count
        }
    }
    set pins_x [expr {double($sum) / $count}]
    set west [expr {[$box xMin] == [$core xMin]}]
    set east [expr {[$box xMax] == [$core xMax]}]
    set facing [expr {($pins_x - $centre) * ($middle - $centre) > 0}]
    set orient [$inst getOrient]
    set expected [expr {$west ? "MY" : "R0"}]
    result "macro side" [expr {$west || $east}] "[$inst getName] at x [format %.3f [microns [$box xMin]]]"
    result "macro orientation" [expr {$facing && $orient eq $expected}] \
        "[$inst getName] $orient, pins [expr {$facing ? "face" : "turn away from"}] the logic"
}
result "macro count" [expr {[llength $macro_insts] == 2}] "[llength $macro_insts] macros"

# No cell centre within the halo, and a halo of at least 1 um. Centres
# serve for global placement too, whose cells are not legal yet.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macro_insts {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            incr intruders
        }
    }
}
result "macro keep-out" [expr {$macro_halo >= 1.0 && $intruders == 0}] \
    "halo $macro_halo um, $intruders cells inside"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_name {bterm} {
    return [lindex [split [$bterm getName] "\["] 0]
}

set wrong {}
set lane_x {}
foreach bterm [$block getBTerms] {
    set port [port_name $bterm]
    if {$port in {VDD VSS}} {
        continue
    }
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$y < [$die dy] / 2 ? "south" : "north"}]
    if {([$box yMin] != [$die yMin] && [$box yMax] != [$die yMax])
        || ($port in $south_ports && $edge ne "south")
        || ($port in $north_ports && $edge ne "north")} {
        lappend wrong [$bterm getName]
    }
    if {$port eq "smp_data"} {
        regexp {\[(\d+)\]} [$bterm getName] -> bit
        lappend lane_x [list $bit [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
result "pin sides" [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"

# Sample bits in lane order from west to east
set previous -1
set unordered 0
foreach entry [lsort -integer -index 0 $lane_x] {
    if {[lindex $entry 1] <= $previous} {
        incr unordered
    }
    set previous [lindex $entry 1]
}
result "lane order" [expr {[llength $lane_x] > 0 && $unordered == 0}] \
    "[llength $lane_x] sample pins, $unordered out of order"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top [[$tech findLayer $target_top_layer] getRoutingLevel]
set max_layer [$block getMaxRoutingLayer]
result "routing layers" [expr {$max_layer == $top && [$block getMinRoutingLayer] <= 2}] \
    "M[$block getMinRoutingLayer] to M$max_layer, target up to $target_top_layer"

set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top} {
                lappend high [$bterm getName]
            }
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                lappend supply_layers [$layer getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result "pin layers" [expr {[llength $high] == 0}] "[llength $high] pins above $target_top_layer"
result "supply pins" [expr {$supply_layers eq $target_top_layer}] "supply pins on [join $supply_layers {, }]"

# ----------------------------------------------------------------------------
# Scan plan
# ----------------------------------------------------------------------------

# Chains are stitched after placement. Until then the plan is held here:
# every register but the exempt ones is a scan flip-flop on one of the
# planned clocks, the chain count matches the scan ports, and the planned
# lengths differ by one at most. The slice has no synchronizer, so no chain
# can end on a synchronizer's first stage.
set scan_insts {}
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        lappend scan_insts $inst
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} {
        lappend plain [$inst getName]
    }
}
result "scan flip-flops" [expr {[llength $scan_insts] > 0 && [llength $plain] == [llength $scan_exempt]}] \
    "[llength $scan_insts] scan, [llength $plain] plain, [llength $scan_exempt] exempt"

set clocked {}
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -edge_triggered] {
        dict set clocked [get_full_name $register] [get_name $clock]
    }
}
set clocks {}
set unclocked 0
foreach inst $scan_insts {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $clocked $name]} {
        lappend clocks [dict get $clocked $name]
    } else {
        incr unclocked
    }
}
set clocks [lsort -unique $clocks]
result "scan clocks" [expr {$clocks eq $target_clocks && $unclocked == 0}] \
    "chains on [join $clocks {, }], $unclocked scan flip-flops without a clock"

set ports 0
foreach bterm [$block getBTerms] {
    if {[port_name $bterm] eq "scan_in"} {
        incr ports
    }
}
set count [llength $scan_insts]
set shortest [expr {$count / $scan_chains}]
set longest [expr {$shortest + ($count % $scan_chains ? 1 : 0)}]
result "scan chains" [expr {$scan_chains == $target_chains && $ports == $scan_chains}] \
    "$scan_chains chains of $shortest to $longest, $ports scan input ports"

puts [string repeat - 78]
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
