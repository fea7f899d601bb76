# ============================================================================
# trg_slice_eco.cfg.tcl : settings of the slice's production ECO
# ============================================================================

source flow/trg_slice.cfg.tcl

# The ECO times the routed slice with the production stepping's figures, with
# scan_en free as in the flow
set flow_sdc             constraints/trg_slice_eco_flow.sdc

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Data slew is repaired 15% under the limit (102 ps at 120 ps), since the
# changed nets are judged on placement estimates until they are routed.
# Hold takes 5 ps over the 10 ps uncertainty: flat timing reads hold inside
# the slice 4 to 6 ps worse than the slice alone.
set eco_slew_margin      15
set eco_hold_margin      5
set eco_setup_margin     0

# ----------------------------------------------------------------------------
# Limits of the change
# ----------------------------------------------------------------------------

# Changed standard cells (added, resized or moved) as a share of the level's
# standard cells, and hold buffers as a share of its cell area
set eco_change_limit_pct 3
set eco_hold_limit_pct   8
