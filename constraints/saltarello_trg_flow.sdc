# ============================================================================
# saltarello_trg_flow.sdc : top level constraints for layout, scan free
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_smp -period 941  [get_ports clk_smp]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation and electrical limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The record macros have a typical view only, so they take the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Layout only: the fanout limit makes repair build trees for scan_en and the
# reset distribution, which it otherwise drives through long buffer chains.
set_max_fanout 20 [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Sample clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Sign-off times each corner in a session of its own and counts that
# corner's port budgets from the register nearest its mean clock arrival.
# In the flow's sessions of the slow and the fast corner, at_mean_arrival
# takes the register nearest both means: on run C11's final top that one
# lay 1.8 ps later at the slow corner than sign-off's, and with the
# constraints read before the SPEF 9.1 ps later, so that scan_out[18] read
# +2.5 ps in the flow and -6.5 ps at sign-off. A port delay holds one
# reference pin per clock edge, so one register serves both bounds; where
# the session holds the slow corner ss beside others, it is the register
# nearest the slow corner's mean, where setup is judged. A session of one
# corner takes at_mean_arrival's.
proc slow_corner_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] < 2 || ![dict exists $means ss]} {
        return [at_mean_arrival $clock]
    }
    set mean [dict get $means ss]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name ss]} {
            continue
        }
        set off [expr {abs([dict get $rising $name ss] - $mean)}]
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        return [at_mean_arrival $clock]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set ::clock_arrival::chosen($name,$label) $pin
    return [list -clock $name -reference_pin $pin]
}

set smp_clock [slow_corner_reference clk_smp]

set sample_inputs [get_ports {smp_valid[*] smp_data[*]}]
set_input_delay {*}$smp_clock -max 376 $sample_inputs
set_input_delay {*}$smp_clock -min 0   $sample_inputs

set trigger_inputs  [get_ports {trg_arm trg_holdoff}]
set trigger_outputs [get_ports {trg_rec_valid trg_rec_data[*]}]
set_input_delay  {*}$smp_clock -max 612 $trigger_inputs
set_input_delay  {*}$smp_clock -min 0   $trigger_inputs
set_output_delay {*}$smp_clock -max 612 $trigger_outputs
set_output_delay {*}$smp_clock -min 0   $trigger_outputs

# ----------------------------------------------------------------------------
# Register clock interface
# ----------------------------------------------------------------------------

set reg_clock [slow_corner_reference clk_reg]

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_clock -max 2500 $register_inputs
set_input_delay  {*}$reg_clock -min 0    $register_inputs
set_output_delay {*}$reg_clock -max 2500 $register_outputs
set_output_delay {*}$reg_clock -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_en is left free so that layout sees the shift paths and the registers
# behind clock gates at the functional periods. It changes only between
# shift and capture, while the clocks run at the 10 ns shift period, and must
# be stable at the port ten sample periods (9,410 ps) before the next edge.
# Its sample clock paths therefore take ten cycles for setup, with the hold
# check kept at the launch edge, as in the slice. The register clock's paths
# keep their single period of 5,000 ps, which is tighter than the protocol.
set_input_delay {*}$smp_clock -max 0 [get_ports scan_en]
set_input_delay {*}$smp_clock -min 0 [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk_smp]
set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk_smp]

# Each domain's scan enables are timed against its own clock. Against the
# other clock they would fall under the crossing bound of one sample period,
# although scan_en is static in both modes and crosses nothing.
set_input_delay {*}$reg_clock -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_clock -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk_smp] -through [get_ports scan_en] -to [get_clocks clk_reg]
set_false_path -from [get_clocks clk_reg] -through [get_ports scan_en] -to [get_clocks clk_smp]

# Chains 0 to 18 run on clk_smp and chain 19 on clk_reg
set smp_scan_inputs  {}
set smp_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend smp_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend smp_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$smp_clock -max 376 $smp_scan_inputs
set_input_delay  {*}$smp_clock -min 0   $smp_scan_inputs
set_output_delay {*}$smp_clock -max 376 $smp_scan_outputs
set_output_delay {*}$smp_clock -min 0   $smp_scan_outputs

set_input_delay  {*}$reg_clock -max 376 [get_ports {scan_in[19]}]
set_input_delay  {*}$reg_clock -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$reg_clock -max 376 [get_ports {scan_out[19]}]
set_output_delay {*}$reg_clock -min 0   [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Clock domain crossing and resets
# ----------------------------------------------------------------------------

# The register front end passes each request into the sample domain, and its
# acknowledge back, by a level handshake through two-flop synchronizers, with
# address, data and read data held stable until the far side has sampled them.
# Every crossing path is bounded to one sample period, which is less than the
# two destination cycles of the synchronizer, and has no hold relation.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_smp]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_reg]

# Both resets are asserted asynchronously and released through two-flop
# synchronizers in every domain that they clear, so their ports are bounded to
# one sample period and have no hold relation.
set_input_delay -clock clk_smp 0 [get_ports rst_smp_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_smp_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_reg_n}]
