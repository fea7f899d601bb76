# ============================================================================
# handoff_open.tcl : routed level at one corner for the hand-off
# ============================================================================

source flow/kit.tcl
source $::env(CONFIG)

# The kit's SIMPLE libraries put timing groups on output pins, which the
# reader skips with a warning on every cell
suppress_message STA 1212
suppress_message STA 1010

set corner $::env(CORNER)

foreach lib [kit_cell_libs [string toupper $corner] $vts] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [kit_macro_lib $macro]
}
foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Worst slacks, then the setup and hold slack of every port
proc write_port_slacks {path} {
    set file [open $path w]
    puts $file [format "worst %s %s" [sta::worst_slack -max] [sta::worst_slack -min]]
    set ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
    foreach name [lsort -dictionary $ports] {
        set port [get_ports $name]
        puts $file [format "%s %s %s" $name [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $file
}
