# ============================================================================
# saltarello_trg_eco_flow.sdc : ECO timing of the top, scan enable free
# ============================================================================

source [file join [file dirname [info script]] saltarello_trg_flow.sdc]
source [file join [file dirname [info script]] saltarello_trg_eco_common.sdc]
