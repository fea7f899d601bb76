# ============================================================================
# saltarello_trg_views.sdc : timing views of the top for the chip
# ============================================================================

# Functional timing without port drivers
set port_drivers 0
source [file join [file dirname [info script]] saltarello_trg.sdc]

# The views keep the scan ports' arcs, so scan_en is left free and its
# paths take the functional cycle, as in the slice's views
unset_case_analysis [get_ports scan_en]
