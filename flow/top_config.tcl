# ============================================================================
# top_config.tcl : flow settings of the top level
# ============================================================================

set design          saltarello_trg
set macros          {fakeram_256x64}
set blocks          {trg_slice}
set flow_sdc        constraints/saltarello_trg_flow.sdc

# The first flavour gives the flip-flops, ties and clock buffers
set vts             {L R SL}

# DFFHQx4 has no scan twin, so every register maps to DFFHQN. Scan cells and
# clock gates come only from the RTL's wrappers or the scan stage.
set dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    SDF*
    ICG*
}

# Hold repair with BUFx2 alone put 3,134 buffers into the tree stage of run
# T12. The kit's hold buffers, barred with the other *xp* cells, give more
# delay for their area.
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# An HB4xp67 gives about 45 ps at FF and 135 ps at SS, and one on a register
# that also drives an output port left that port 20 ps short at SS in run
# T12b, so hold repair at the tree keeps this much setup slack
set hold_setup_margin 15

# Views of the routed slice, one a corner, unless make names others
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

# The reset synchronizers have no scan twin with an asynchronous reset
set scan_enable      scan_en
set scan_exempt      {u_reset.*}

# Chains of the top's own flip-flops by clock, ordered in bands across the die
set scan_chains      {clk_smp {16 17 18} clk_reg {19}}
set scan_band_height 10.8
set scan_sync_first  *_sync.first

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Hold is repaired 15 ps beyond the uncertainty, the starting margin of
# Specification 10.4 (ECO margins): the production stepping adds 5 ps of hold
# uncertainty, and flat timing reads hold 5 to 10 ps worse than the top alone.
set hold_margin       15

# The sample inputs count from the mean arrival of the top's registers, and
# the ingress registers that take them were clocked up to 13 ps after it at
# SS, which cost 1,548 hold buffers in run T10 while their paths into the
# slices kept 157 ps of hold slack. The ingress tree is balanced this far
# ahead of the slices instead, inside the port skew limit of 47 ps.
set ingress_advance   40

# The event registers take the slices' outputs and feed the trigger logic,
# with 121 ps of setup slack from the slices at SS in run T10
set event_registers   u_cross.event_*
set event_advance     30

# The record macros hold 100 ps for their write inputs, whose registers
# launch from the same tree, with 360 ps of setup slack into the macros and
# 270 ps of hold slack out of them
set macro_advance     100

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7, since M8 and M9 carry the supply mesh
set signal_layers     M2-M7
set clock_layers      M4-M7
set route_adjustment  0.30

set fill_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}
