# ============================================================================
# clock_reference.tcl : mean clock arrival of a routed level, one corner
# ============================================================================

# Every port budget counts from the mean clock arrival at the level's
# registers (the sign-off command's reference). Inputs: CORNER, CONFIG,
# BLOCK_VIEWS, INPUT (a routed database), SPEF and SDC.

set corners [list [string tolower $::env(CORNER)]]
foreach file [list $::env(INPUT) $::env(SPEF) $::env(SDC)] {
    if {![file exists $file]} {
        puts "clock_reference: FAIL, no file $file"
        exit 1
    }
}
set ::clock_tree_built 1
source flow/top_open.tcl
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source /opt/signoff/sdc.tcl
foreach clock {clk_smp clk_reg} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0.0} {
        puts "clock_reference: FAIL, no propagated arrival on $clock"
        exit 1
    }
    puts [format "clock_reference %s %s %.1f ps" $::env(CORNER) $clock $mean]
}
