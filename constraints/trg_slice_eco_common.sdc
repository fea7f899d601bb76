# ============================================================================
# trg_slice_eco_common.sdc : production stepping's figures of the slice
# ============================================================================

# Units are ps. Each mode file of the production stepping reads this file
# ahead of the base mode file, whose trg_slice_common.sdc then takes these
# figures in place of the base stepping's defaults.

# ----------------------------------------------------------------------------
# Clock clk_smp
# ----------------------------------------------------------------------------

# The production stepping adds 5 ps of hold uncertainty to the base's 5 ps
# (Saltarello-TRG Specification, section 10.4). Setup uncertainty, clock
# slew and derates are unchanged.
set hold_uncertainty   10

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Data slew is held to 120 ps, against 160 ps in the base stepping
# (Specification, section 10.4). Clock paths keep their 80 ps.
set data_transition    120

# ----------------------------------------------------------------------------
# Port budgets, minimum delays
# ----------------------------------------------------------------------------

# The maximum delays keep the budgets of the Specification, section 10.2.
# The minimum delays are the worst that any of the four slice placements
# sees in the routed top of run C5 (flat timing of the top with every slice
# on its own netlist and SPEF, scripts/slice_boundary.tcl, at FF and SS),
# rounded outward to whole ps. A negative output delay is a top register
# clocked after the slice's mean arrival: evt_valid[2] of u_slice1 needs
# its data 63.6 ps later at FF and 68.7 ps later at SS. Where every
# placement sees a positive figure, the base's 0 stays, which is harder.
set sample_input_min   0                 ;# top +41.3 ps at FF, smp_data[28] of u_slice2
set config_input_min   0                 ;# top +79.3 ps at FF, cfg_req of u_slice3
set scan_input_min     0                 ;# top +19.0 ps at FF, scan_in[2] of u_slice0
set config_output_min  -15               ;# top -14.2 ps at FF, cfg_rdata[30] of u_slice3
set event_output_min   -69               ;# top -68.7 ps at SS, evt_valid[2] of u_slice1
set scan_output_min    0                 ;# top +15.2 ps at FF, scan_out[0] of u_slice0
