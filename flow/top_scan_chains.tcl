# ============================================================================
# top_scan_chains.tcl : scan chains of the top's own flip-flops
# ============================================================================

source flow/top_open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port that a net comes from, or goes to, through port buffers
proc buffered_port {net direction} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set is_driver [$iterm isOutputSignal]
            if {($direction eq "in" && $is_driver) || ($direction eq "out" && !$is_driver)} {
                set pin [expr {$direction eq "in" ? "A" : "Y"}]
                set next [[$inst findITerm $pin] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Slice chains
# ----------------------------------------------------------------------------

# Chains 4c to 4c+3 run through slice c, whose ports the RTL connects
set report_rows {}
for {set channel 0} {$channel < 4} {incr channel} {
    set slice [$block findInst u_slice$channel]
    for {set index 0} {$index < 4} {incr index} {
        set chain [expr {4 * $channel + $index}]
        set in_port  [buffered_port [[$slice findITerm "scan_in\[$index\]"] getNet] in]
        set out_port [buffered_port [[$slice findITerm "scan_out\[$index\]"] getNet] out]
        if {$in_port ne "scan_in\[$chain\]" || $out_port ne "scan_out\[$chain\]"} {
            error "chain $chain does not run from scan_in\[$chain\] through u_slice$channel to scan_out\[$chain\]"
        }
        lappend report_rows [format "%-6d %6s  %-60s %s" $chain - "u_slice$channel/scan_in\[$index\]" -]
    }
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

set clock_of {}
foreach clock [dict keys $scan_chains] {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[dict exists $clock_of $inst]} {
                error "[$inst getName] is clocked by both [dict get $clock_of $inst] and $clock"
            }
            dict set clock_of $inst $clock
        }
    }
}

set scan_cells {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_cells $inst
        if {![dict exists $clock_of $inst]} {
            error "scan flip-flop [$inst getName] has no chain clock"
        }
    }
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A synchronizer's first stage is followed in its chain by its own second
# stage, whose D already hangs on the first stage's output. The first stage
# then drives nothing but the second, and no chain ends on it.
proc next_flop {inst} {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 2 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                set master [[$sink getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $sink
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$sink getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_nets [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    return [lsort -unique $found]
}

set second_of {}
set seconds {}
foreach inst $scan_cells {
    if {![string match $scan_sync_first [$inst getName]]} {
        continue
    }
    set second [next_flop $inst]
    if {[llength $second] != 1} {
        error "synchronizer [$inst getName] has [llength $second] second stages"
    }
    if {[dict get $clock_of $inst] ne [dict get $clock_of $second]} {
        error "synchronizer [$inst getName] changes clock between its stages"
    }
    dict set second_of $inst $second
    lappend seconds $second
}
puts "scan: [dict size $second_of] synchronizers kept in one piece"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Units run in bands across the die, west to east in even bands and back in
# odd ones, and each clock's order is cut into its chains at equal lengths.
set core   [$block getCoreArea]
set band   [expr {round($scan_band_height * $dbu)}]
set units  {}
foreach inst $scan_cells {
    if {$inst in $seconds} {
        continue
    }
    lassign [centre $inst] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend members [dict get $second_of $inst]
    }
    dict lappend units [dict get $clock_of $inst] [list $row $key $members]
}

set order {}
dict for {clock chains} $scan_chains {
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [dict get $units $clock]]]
    set flops 0
    foreach unit $sorted {
        incr flops [llength [lindex $unit 2]]
    }
    set length [expr {int(ceil(double($flops) / [llength $chains]))}]
    set chain_index 0
    set count 0
    foreach unit $sorted {
        if {$count >= $length && $chain_index < [llength $chains] - 1} {
            incr chain_index
            set count 0
        }
        dict lappend order [lindex $chains $chain_index] {*}[lindex $unit 2]
        incr count [llength [lindex $unit 2]]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SDFH has only QN, so every hop inverts. The inversion column of the report
# is the parity of inversions from scan_in to the flip-flop's SI pin.
set tie_nets {}
dict for {chain members} $order {
    set driver [port_net "scan_in\[$chain\]"]
    set index 0
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            error "[$inst getName]/SI is already connected"
        }
        $scan_input connect $driver
        lappend report_rows [format "%-6d %6d  %-60s %d" $chain $index [$inst getName] [expr {$index % 2}]]
        set driver [[$inst findITerm QN] getNet]
        if {$driver eq "NULL"} {
            set driver [odb::dbNet_create $block "scan_chain${chain}_$index"]
            [$inst findITerm QN] connect $driver
        }
        incr index
    }

    # The RTL ties the port low until it is stitched
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        lappend tie_nets $old_net
    }
    $bterm connect $driver
    lappend report_rows [format "%-6d %6s  %-60s %d" $chain out "scan_out\[$chain\]" [expr {$index % 2}]]
    puts "scan: chain $chain on [dict get $clock_of [lindex $members 0]], $index flip-flops"
}

# Tie cells left without a load are removed
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

set open {}
foreach inst $scan_cells {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        lappend open [$inst getName]
    }
}
if {[llength $open]} {
    error "[llength $open] scan inputs left open: [lrange $open 0 9]"
}

set report_file $::env(REPORT_DIR)/scan_chains.txt
set report [open $report_file w]
puts $report [format "%-6s %6s  %-60s %s" chain index instance inversion]
puts $report [join $report_rows "\n"]
close $report

check_constraints
write_db $::env(OUT)
