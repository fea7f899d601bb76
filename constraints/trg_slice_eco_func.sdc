# ============================================================================
# trg_slice_eco_func.sdc : functional mode of the production slice
# ============================================================================

source [file join [file dirname [info script]] trg_slice_eco_common.sdc]
source [file join [file dirname [info script]] trg_slice_func.sdc]
