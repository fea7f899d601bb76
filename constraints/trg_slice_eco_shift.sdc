# ============================================================================
# trg_slice_eco_shift.sdc : scan shift mode of the production slice
# ============================================================================

source [file join [file dirname [info script]] trg_slice_eco_common.sdc]
source [file join [file dirname [info script]] trg_slice_shift.sdc]
