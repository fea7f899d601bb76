# ============================================================================
# floorplan_faults.tcl : a damaged slice for the floorplan check
# ============================================================================

# The check must fail on each of these: a west macro turned to R0, a sample
# pin moved to the north edge, and routing allowed up to M7.
set block [ord::get_db_block]
set die   [$block getDieArea]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        set origin [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$origin
        $inst setPlacementStatus FIRM
    }
}

set bterm [$block findBTerm "smp_data\[0\]"]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
}

$block setMaxRoutingLayer 7
