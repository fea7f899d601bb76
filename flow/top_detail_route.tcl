# ============================================================================
# top_detail_route.tcl : detailed routing on M1 to M7 and fill
# ============================================================================

set ::clock_tree_built 1
source flow/top_open.tcl

set report_dir $::env(REPORT_DIR)
set stage      $::env(STAGE)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc $report_dir/$stage.drc.rpt \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

write_db $::env(OUT)
