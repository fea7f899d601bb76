# ============================================================================
# own_targets_faults.tcl : damages a layout for the targets check
# ============================================================================

set db [ord::get_db]

# A third of the cells to SLVT
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t)_[LR]$} $name -> stem] && [incr index] % 3 == 0} {
        set slvt [$db findMaster ${stem}_SL]
        if {$slvt ne "NULL"} {
            $inst setDoNotTouch 0
            $inst swapMaster $slvt
        }
    }
}

# One data pin from its edge to the opposite one
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {{smp_data[5]} {evt_valid[0]}}} {
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set height [expr {[$box yMax] - [$box yMin]}]
        set south [expr {[$box yMin] == [$die yMin]}]
        odb::dbBox_destroy $box
        if {$south} {
            odb::dbBox_create $bpin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
        } else {
            odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $height}]
        }
    }
}

# The second slice 5 um east, which widens the channel before it
set slice [$block findInst u_slice1]
if {$slice ne "NULL"} {
    $slice setPlacementStatus PLACED
    lassign [$slice getLocation] x y
    $slice setLocation [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
}

# A slice outline 10% wider than the 2:1 rectangle
if {[$block getName] eq "trg_slice"} {
    set width [expr {[$die dx] * 11 / 10}]
    set outline [odb::Rect]
    $outline init [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]
    $block setDieArea $outline
    set die [$block getDieArea]
}

# Hold buffers, for a run with a limit on their area
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 200} {incr index} {
    set inst [odb::dbInst_create $block $buffer hold_planted$index]
    $inst setLocation [$die xMin] [$die yMin]
    $inst setPlacementStatus PLACED
}
