# ============================================================================
# handoff_layout.tcl : abstract and netlist of a routed level
# ============================================================================

source flow/kit.tcl
source $::env(CONFIG)
suppress_message STA 1212
suppress_message STA 1010

# Liberty of one corner names the cells that the netlist leaves out
foreach lib [kit_cell_libs TT $vts] {
    read_liberty $lib
}
read_db $::env(INPUT)

write_abstract_lef -bloat_occupied_layers $::env(LEF)

# Taps, decaps and fillers of every flavour are physical only
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(NETLIST)
