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
set eco_hold_buffer_percent 3

# The nets that the repair makes or changes are timed on the placement
# estimate until they are routed. On run E5, the kit's wire figures read
# those 564 nets 22% short in capacitance (median) and 42% short in wire
# delay (1,918 ps in sum against 3,277 ps extracted): the ECO's nets are
# routed around the slices' buses in the north strip and on the lower
# layers. With resistance and capacitance each taken 1.3 times the kit's,
# the estimate's wire delay matches the extraction in the mean (+0.1 ps a
# net), and a long net (over 8 fF) is still off by 5.7 ps (one standard
# deviation). Setup is repaired to +10 ps where the routed base reads less,
# which covers that error over a path with about three new long nets.
set eco_wire_rc_scale       1.3
set eco_setup_margin        10

# Repairs on the global routes of the ECO's changes, where these miss setup,
# slew or hold: at most this many rounds, each in a session of its own
# (about three minutes). Run E10's first two rounds gained 5 ps of setup
# each on the global routes.
set eco_route_rounds        4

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
