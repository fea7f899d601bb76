# ============================================================================
# top_slice_views.tcl : slice abstract and timing view of one corner
# ============================================================================

# A session holds one corner only. With several loaded, every view takes the
# slow corner's clock to output, which hides hold misses at the top.

source flow/kit.tcl
source flow/trg_slice.cfg.tcl

set corner   $::env(CORNER)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Views and placed slice
# ----------------------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $vts] {
    read_lef $lef
}
foreach macro $macros {
    read_lef [kit_macro_lef $macro]
}

foreach lib [kit_cell_libs [string toupper $corner] $vts] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [kit_macro_lib $macro]
}

read_db $::env(INPUT)
source $kit_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The timing model counts a driving cell on the clock port into every arc, so
# the slice's own constraints are read with set_driving_cell made inert.
rename ::set_driving_cell ::slice_views_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
rename ::set_driving_cell {}
rename ::slice_views_driving_cell ::set_driving_cell

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The model carries the slice's own insertion delay and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name trg_slice_$corner -cell_name trg_slice \
    $out_dir/trg_slice_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/trg_slice.lef
}
