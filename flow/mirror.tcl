# ============================================================================
# mirror.tcl : cell mirroring that repeats from run to run
# ============================================================================
#
# The placer's optimize_mirroring takes the nets longest first, and nets of
# equal half-perimeter length in the order of a hash table keyed by the
# nets' memory addresses. Those addresses depend on how the multi-threaded
# steps before it used the heap, so two runs of the slice's tree stage at 8
# threads on one input gave databases that differ in one or two cells'
# orientation, and every stage after it differed in turn. mirror_cells
# makes the same greedy choice with equal nets taken in database id order:
#
#   1. each net's box over its pins' mean positions; supply and special
#      nets and nets of more than 100 instance pins are left out;
#   2. nets by length, longest first, equal lengths by id;
#   3. candidates: each movable core cell with a pin on the edge of one of
#      those boxes, in the order first met;
#   4. each candidate flipped about its vertical axis, and flipped back if
#      the summed length of its nets grew.

proc mirror_box_hpwl {box} {
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

proc mirror_net_box {net} {
    set rect [$net getTermBBox]
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Summed length of the nets taken, without nets that have no pins
proc mirror_total {box_name ignore_name} {
    upvar $box_name box $ignore_name ignore
    set total 0
    foreach id [array names box] {
        set length [mirror_box_hpwl $box($id)]
        if {!$ignore($id) && $length >= 0} {
            incr total $length
        }
    }
    return $total
}

proc mirror_cells {} {
    set block [ord::get_db_block]
    array set box {}
    array set ignore {}
    set order {}
    foreach net [$block getNets] {
        set id [$net getId]
        set sig [$net getSigType]
        set ignore($id) [expr {$sig eq "POWER" || $sig eq "GROUND"
                               || [$net isSpecial]
                               || [llength [$net getITerms]] > 100}]
        set box($id) [mirror_net_box $net]
        lappend order [list $id [mirror_box_hpwl $box($id)] $net]
    }
    # lsort is a merge sort and keeps the id order of equal lengths
    set order [lsort -integer -index 0 $order]
    set order [lsort -integer -decreasing -index 1 $order]

    set hpwl_before [mirror_total box ignore]

    set candidates {}
    array set seen {}
    foreach item $order {
        lassign $item id length net
        if {$ignore($id)} {
            continue
        }
        lassign $box($id) x0 y0 x1 y1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[info exists seen($name)] || ![$inst isCore] || [$inst isFixed]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {$ok && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
                set seen($name) 1
                lappend candidates $inst
            }
        }
    }

    array set flip {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
    set mirrored 0
    foreach inst $candidates {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        set before 0
        set saved {}
        foreach net $nets {
            set id [$net getId]
            lappend saved $id $box($id)
            if {!$ignore($id)} {
                incr before [mirror_box_hpwl $box($id)]
            }
        }
        set orient [$inst getOrient]
        $inst setLocationOrient $flip($orient)
        set after 0
        foreach net $nets {
            set id [$net getId]
            if {!$ignore($id)} {
                set box($id) [mirror_net_box $net]
                incr after [mirror_box_hpwl $box($id)]
            }
        }
        if {$after > $before} {
            $inst setLocationOrient $orient
            array set box $saved
        } else {
            incr mirrored
        }
    }
    set hpwl_after [mirror_total box ignore]
    puts [format "mirror: %d candidates, %d cells mirrored, HPWL %.1f -> %.1f um" \
              [llength $candidates] $mirrored \
              [ord::dbu_to_microns $hpwl_before] [ord::dbu_to_microns $hpwl_after]]
}
