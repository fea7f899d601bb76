# ============================================================================
# top_config.tcl : flow settings of the top level
# ============================================================================

set design          saltarello_trg
set macros          {fakeram_256x64}
set blocks          {trg_slice}
set clock_port      clk_smp
set clock_period_ps 941
set flow_sdc        constraints/saltarello_trg_flow.sdc

# The first flavour gives the flip-flops, ties and clock buffers
set vts             {L R SL}

# Views of the placed slice, written by top_slice_views.tcl, unless make
# names the provisional ones
set block_views     build/views
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_views $::env(BLOCK_VIEWS)
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site            asap7sc7p5t
set macro_halo      2.0
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 16 to 18 run on clk_smp and chain 19 on clk_reg. The reset
# synchronizers have no scan twin with an asynchronous reset.
set scan_enable     scan_en
set scan_exempt     {u_reset.*}
