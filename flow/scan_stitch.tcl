# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source flow/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port buffer of the scan connections, placed at the port and legalized later
proc add_port_buffer {name location} {
    global block db scan_port_buffer
    set inst [odb::dbInst_create $block [$db findMaster $scan_port_buffer] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Flip-flops of the chains
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    if {[matches_any [$inst getName] $scan_exempt]} {
        continue
    }
    lassign [pin_center [$inst findITerm CLK]] x y
    lappend flops [list [$inst getName] $x $y $inst]
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan: $count flip-flops for $scan_chains chains"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# The scan inputs lie on the south edge and the outputs on the north edge,
# so every chain runs from south to north. The flops are cut by x into
# columns of equal count, one a chain, and each column is walked in bands
# of scan_band_rows rows, turning at each band's end.
set core [$block getCoreArea]
set band [expr {round($scan_band_rows * $row_height * $dbu)}]
set by_x {}
foreach flop [lsort -integer -index 1 [lsort -index 0 $flops]] {
    lappend by_x [lindex $flop 3]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    set keyed {}
    foreach inst [lrange $by_x $first $last] {
        lassign [pin_center [$inst findITerm CLK]] x y
        set across [expr {($y - [$core yMin]) / $band}]
        set along  [expr {$across % 2 ? -$x : $x}]
        lappend keyed [list $across $along [$inst getName] $inst]
    }
    set members {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend members [lindex $entry 3]
    }
    lappend chains $members
}

# A chain must never end on a synchronizer's first stage, whose output is
# only read by the second stage. Such a flop trades places with the nearest
# earlier flop that is not one.
set ordered {}
foreach members $chains {
    set end [expr {[llength $members] - 1}]
    if {[matches_any [[lindex $members $end] getName] $scan_sync_first]} {
        for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
            if {![matches_any [[lindex $members $index] getName] $scan_sync_first]} {
                break
            }
        }
        if {$index < 0} {
            error "scan: a chain holds only synchronizer first stages"
        }
        set swap    [lindex $members $index]
        set members [lreplace $members $index $index [lindex $members $end]]
        set members [lreplace $members $end $end $swap]
    }
    lappend ordered $members
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Each flop has QN alone, so every hop inverts. The inversion column of the
# report is the parity of inversions from scan_in to the flop's SI pin.
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report [format "%-6s %6s  %-60s %s" chain index instance inversion]

set chain 0
foreach members $ordered {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan: ports of chain $chain are missing"
    }

    # Chain head, behind the input's port buffer
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set head NULL
    foreach iterm [$in_net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set head [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$head eq "NULL"} {
        set buffer [add_port_buffer scan_in_buffer$chain [bterm_center $in_port]]
        set head [odb::dbNet_create $block scan_in_buffered$chain]
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm Y] connect $head
    }

    # Each SI takes the previous QN
    set source $head
    set index 0
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $source
        puts $report [format "%-6d %6d  %-60s %d" $chain $index [string map {\\ {}} [$inst getName]] [expr {$index % 2}]]
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block scan_[$inst getName]]
        }
        set source [$qn getNet]
        incr index
    }

    # Chain tail. The output's port buffer now takes the last QN, and any
    # feedthrough or tie that drove it before is dropped.
    set out_net [$out_port getNet]
    set driver  [expr {$out_net eq "NULL" ? "NULL" : [net_driver $out_net]}]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $source
    } else {
        if {$out_net ne "NULL"} {
            $out_port disconnect
        }
        set old $out_net
        set buffer [add_port_buffer scan_out_buffer$chain [bterm_center $out_port]]
        set out_net [odb::dbNet_create $block scan_out_buffered$chain]
        $out_port connect $out_net
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $out_net
    }

    # Buffers, ties and nets of the old feedthrough that are left unread
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            break
        }
        set driver [net_driver $old]
        odb::dbNet_destroy $old
        set old NULL
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set old [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
        } elseif {[regexp {^TIE} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }

    puts $report [format "%-6d %6s  %-60s %d" $chain out "scan_out\[$chain\]" [expr {$index % 2}]]
    puts "scan: chain $chain holds $index flops"
    incr chain
}
close $report

# ----------------------------------------------------------------------------
# Legalize and check
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns

check_constraints
check_supply_pins
check_macros
check_halos

write_db $::env(OUT)
