# ============================================================================
# macro_place_faults.tcl : moves a macro of the ECO revision
# ============================================================================

# The first macro 1 um east. A fixed instance refuses a new origin, so it is
# released for the move and fixed again.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
        $inst setPlacementStatus $status
        break
    }
}
