# ============================================================================
# saltarello_trg.sdc : functional mode constraints of the top level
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
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift off, so the scan multiplexers pass D and
# every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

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

# The timing views leave the driver out, because write_timing_model would
# count the clock port's driver into every arc
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Sample clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# A flat run of both levels names the top's reference registers itself,
# since the slices' registers would otherwise set the mean
proc port_clock {clock} {
    if {[info exists ::port_reference]} {
        return [list -clock $clock -reference_pin [dict get $::port_reference $clock]]
    }
    return [at_mean_arrival $clock]
}
set smp_clock [port_clock clk_smp]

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

set reg_clock [port_clock clk_reg]

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_clock -max 2500 $register_inputs
set_input_delay  {*}$reg_clock -min 0    $register_inputs
set_output_delay {*}$reg_clock -max 2500 $register_outputs
set_output_delay {*}$reg_clock -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 18 run on clk_smp and chain 19 on clk_reg. scan_en is held by
# case analysis, and the last register of each chain is functional too, so
# every scan port keeps a delay.
set smp_scan_inputs  [get_ports scan_en]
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
