# ============================================================================
# saltarello_trg_eco_func.sdc : functional mode of the production top
# ============================================================================

source [file join [file dirname [info script]] saltarello_trg.sdc]
source [file join [file dirname [info script]] saltarello_trg_eco_common.sdc]
