# ============================================================================
# saltarello_trg_eco.cfg.tcl : settings of the top's production ECO
# ============================================================================

source flow/top_config.tcl

# The ECO times the routed top with the production stepping's figures, with
# scan_en free as in the flow
set flow_sdc             constraints/saltarello_trg_eco_flow.sdc

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Data slew is repaired 10% under the limit (108 ps at 120 ps), where the
# slice takes 15%. Run T12's routed top has 65 data nets over 120 ps, 269
# over 108 ps and 441 over 102 ps, and the repair of those 441 alone took
# 601 cells against an allowance of 614. Hold takes 5 ps over the 10 ps
# uncertainty, the slice's margin. Setup is repaired to +5 ps where the
# routed base reads less at SS, and hold buffers may take no more than 3%
# of the instances.
set eco_slew_margin         10
set eco_hold_margin         5
set eco_setup_margin        5
set eco_hold_buffer_percent 3

# ----------------------------------------------------------------------------
# Limits of the change
# ----------------------------------------------------------------------------

# Changed standard cells (added, resized or moved) as a share of the level's
# standard cells, and hold buffers as a share of its cell area
set eco_change_limit_pct    3
set eco_hold_limit_pct      8

# ----------------------------------------------------------------------------
# Route and netlist
# ----------------------------------------------------------------------------

# The router's own limit of passes, as in the top's base route
set route_iterations        64

# The netlist leaves out taps and fill, as the top's final stage writes it
set netlist_removed_cells   [concat TAPCELL* $fill_cells]
