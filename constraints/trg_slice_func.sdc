# ============================================================================
# trg_slice_func.sdc : functional mode of the slice
# ============================================================================

set clk_smp_period 941
set scan_en_mode   0
source [file join [file dirname [info script]] trg_slice_common.sdc]
