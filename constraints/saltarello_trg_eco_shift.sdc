# ============================================================================
# saltarello_trg_eco_shift.sdc : scan shift mode of the production top
# ============================================================================

source [file join [file dirname [info script]] saltarello_trg_shift.sdc]
source [file join [file dirname [info script]] saltarello_trg_eco_common.sdc]
