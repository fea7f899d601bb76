# ============================================================================
# flow_check_faults.tcl : faults that each flow check must stop on
# ============================================================================

source flow/open.tcl

set block [ord::get_db_block]
set caught 0

proc expect_failure {name script} {
    global caught
    if {[catch {uplevel #0 $script} message]} {
        puts [format "%-22s stopped: %s" $name $message]
        incr caught
    } else {
        puts [format "%-22s NOT STOPPED" $name]
    }
}

# A constraint that names a port the slice does not have
expect_failure "unmatched constraint" {
    read_constraints tests/cases/unmatched_port.sdc
}

# An output that has lost its delay
expect_failure "unconstrained endpoint" {
    unset_output_delay -clock clk_smp [get_ports {cfg_ack}]
    check_constraints
}

# A macro moved across its neighbour's box and off the grid
expect_failure "illegal macro" {
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    lassign [[lindex $macros 1] getLocation] x y
    [lindex $macros 0] setPlacementStatus PLACED
    [lindex $macros 0] setLocation [expr {$x + 1}] $y
    check_macros
}

# A cell whose supply pin has been disconnected
expect_failure "open supply pin" {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            [$inst findITerm VDD] disconnect
            break
        }
    }
    check_supply_pins
}

if {$caught != 4} {
    error "only $caught of 4 faults stopped the flow checks"
}
puts "flow checks: all 4 faults stopped"
