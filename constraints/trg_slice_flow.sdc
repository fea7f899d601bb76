# ============================================================================
# trg_slice_flow.sdc : flow timing of the slice, scan enable free
# ============================================================================

set clk_smp_period 941
set scan_en_mode   free
source [file join [file dirname [info script]] trg_slice_common.sdc]

# Flow only: a fanout limit makes repair build trees on the scan enable and
# the other wide nets, where slew repair alone strings buffers in a chain.
set_max_fanout 16 [current_design]

# Both sign-off modes hold scan_en constant, so its paths to the SE pins and
# clock gates exist only here. It changes only while the clock runs at the
# 10 ns shift period, so the flow gives those paths ten cycles (9.4 ns) and
# keeps their hold check at the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
