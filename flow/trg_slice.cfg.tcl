# ============================================================================
# trg_slice.cfg.tcl : flow settings of the channel slice
# ============================================================================

set design           trg_slice
set macros           {fakeregfile_128x64}
set flow_sdc         constraints/trg_slice_flow.sdc
set clock_period_ps  941

# Every flavour that a cell of the layout may have. The first one gives the
# flip-flops, ties and clock buffers.
set vts              {L R SL}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC maps to LVT alone. With SLVT offered as well, a third of the cells
# came out SLVT, over the limit of 28%, for 50 ps of slack that the slice
# does not need.
set abc_libs         [kit_cell_libs SS L]
set abc_script       flow/abc_speed.abc
set abc_driver       BUFx2_ASAP7_75t_L
set abc_load_ff      3.9
set blackboxes       {}
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}

# DFFHQx4 has no scan twin, so every register maps to DFFHQN. Scan cells and
# clock gates come only from the RTL's wrappers or the scan stage.
set dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    SDF*
    ICG*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site             asap7sc7p5t
set row_height       0.270
set core_utilization 0.53
set aspect_ratio     2.0
set core_margin      1.080
set outline_step     0.270
set repair_allowance 0.05

set signal_layers    M2-M6
set clock_layers     M4-M6

# Macro sides by instance name, and the units that share their band
set macro_sides      {*u_base* west *u_top* east}
set macro_halo       2.0
set south_band_units {stage2_* u_level u_histogram}

set pin_layer        M5
set pin_size         {0.024 0.192}
set middle_gap       1.0

set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_pitch      5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      4
set scan_enable      scan_en
set scan_exempt      {}

# Stitching walks bands of 8 rows. A chain never ends on a flop that matches
# scan_sync_first.
set scan_band_rows   8
set scan_sync_first  {*_sync.first}
set scan_port_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven global placement took 240 s against 35 s and gave the same
# slack after repair, so it is left off until timing needs it.
set place_density    0.62
set place_options    {}

# Loops that the architecture fixes to one cycle, reported first: label,
# start and end registers (empty for any)
set loop_paths {
    "pairing carry, find-last into the carry" {}                          u_pairing.carry_*
    "pairing carry, carry to the edge time"   u_pairing.carry_*           {}
    "histogram forward"                       u_histogram.*.recent_count* u_histogram.*.recent_count*
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_cluster_size     20
set clock_cluster_diameter 40
set macro_clock_pins       {rclk wclk}

# Hold is repaired to +15 ps at the fast corner. A later ECO may add 5 ps of
# hold uncertainty, and flat timing reads hold inside the slice 4 to 6 ps
# worse than the slice alone.
set hold_margin      15
set setup_margin     5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity kept back on each layer by the global router
set route_adjustments {M2 0.45 M3 0.3 M4 0.25 M5 0.2 M6 0.2}
set route_iterations  40

set fill_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L
}
