# ============================================================================
# saltarello_trg_eco_common.sdc : production stepping's figures of the top
# ============================================================================

# Units are ps. Each mode file of the production stepping reads its base
# mode file first and this file after it, so these values replace the base
# stepping's and the base files stay as they are.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The production stepping adds 5 ps of hold uncertainty to the base's 5 ps
# (Saltarello-TRG Specification, section 10.4). Setup uncertainty, clock
# slew, derates and port budgets are unchanged.
set_clock_uncertainty -hold 10 [all_clocks]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Data slew is held to 120 ps, against 160 ps in the base stepping. Clock
# paths keep their own 80 ps, the lower of the two limits.
set_max_transition 120 [current_design]
