# ============================================================================
# top_feeds.tcl : M9 feed points of the supply pads
# ============================================================================

# Writes the [power] sources of the sign-off configuration (OUT) from the
# top's grid checkpoint (INPUT).
#
# Each rail has pads of 16 um on a grid of at most 50 um, VDD and VSS pads
# alternating along x. A pad feeds every M9 strap of its net that it covers,
# at points 4 um apart along the strap.

read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set pad_size  16.0
set pad_pitch 50.0
set columns [expr {int(ceil($die_width / $pad_pitch))}]
set rows    [expr {int(ceil($die_height / $pad_pitch))}]
set pitch_x [expr {$die_width / $columns}]
set pitch_y [expr {$die_height / $rows}]

# ----------------------------------------------------------------------------
# M9 straps by net
# ----------------------------------------------------------------------------

set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Pads and their points
# ----------------------------------------------------------------------------

set feeds [open $::env(OUT) w]
puts $feeds "# Written by flow/top_feeds.tcl from the top's power grid (make top-feeds)."
puts $feeds "# Supply pads of $pad_size um, ${columns} x ${rows} a rail at [format %.1f $pitch_x] x [format %.1f $pitch_y] um"
puts $feeds ""
puts $feeds "\[power\]"
foreach net_name {VDD VSS} shift {0.25 0.75} {
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set pad_x [expr {($column + $shift) * $pitch_x}]
            set pad_y [expr {($row + 0.5) * $pitch_y}]
            foreach strap [dict get $straps $net_name] {
                lassign $strap x0 x1 y0 y1
                set x [expr {($x0 + $x1) / 2}]
                if {abs($x - $pad_x) > $pad_size / 2} continue
                foreach offset {-6 -2 2 6} {
                    set y [expr {$pad_y + $offset}]
                    if {$y < $y0 || $y > $y1} continue
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        error "no M9 strap of $net_name lies under a pad"
    }
    puts $feeds "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $feeds
