# ============================================================================
# trg_slice_shift.sdc : scan shift mode of the slice
# ============================================================================

set clk_smp_period 10000
set scan_en_mode   1
source [file join [file dirname [info script]] trg_slice_common.sdc]
