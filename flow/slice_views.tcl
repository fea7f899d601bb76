# ============================================================================
# slice_views.tcl : abstract, timing model and netlist of one corner
# ============================================================================

# A session holds one corner only. With several loaded, every view takes
# the slow corner's clock to output, which hides hold misses at the top.

source flow/kit.tcl
source $::env(CONFIG)
suppress_message STA 1212

set corner  $::env(CORNER)
set out_dir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Final layout of one corner
# ----------------------------------------------------------------------------

foreach lib [kit_cell_libs [string toupper $corner] $vts] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [kit_macro_lib $macro]
}
read_db $::env(INPUT)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/trg_slice_views.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The model carries the slice's own insertion delay and no source latency
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name trg_slice_$corner -cell_name trg_slice \
    $out_dir/trg_slice_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/trg_slice.lef
}
