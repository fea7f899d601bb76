# ============================================================================
# trg_slice_eco_flow.sdc : ECO timing of the slice, scan enable free
# ============================================================================

source [file join [file dirname [info script]] trg_slice_eco_common.sdc]
source [file join [file dirname [info script]] trg_slice_flow.sdc]
