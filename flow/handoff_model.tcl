# ============================================================================
# handoff_model.tcl : Liberty timing model of one corner
# ============================================================================

# A session holds one corner only. With several loaded, the fast model takes
# the slow corner's clock to output, which hides hold misses at the top.

source flow/handoff_open.tcl

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# The model carries the level's own insertion delay and no source latency
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)
