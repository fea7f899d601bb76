# ============================================================================
# trg_slice_views.sdc : timing views of the slice for the top
# ============================================================================

# Functional timing without port drivers. scan_en stays free so that the
# views keep the scan ports' arcs, and its paths are held to one cycle.
set clk_smp_period 941
set scan_en_mode   free
set port_drivers   0
source [file join [file dirname [info script]] trg_slice_common.sdc]
