# ============================================================================
# trg_slice_common.sdc : clocks, limits and port budgets of the slice
# ============================================================================

# Units are ps and fF. The mode file sets clk_smp_period and scan_en_mode
# (0, 1 or free) before it reads this file. The production stepping's files
# set the figures below as well; the defaults are the base stepping's.

foreach {name value} {
    hold_uncertainty    5
    data_transition     160
    sample_input_min    0
    config_input_min    0
    scan_input_min      0
    config_output_min   0
    event_output_min    0
    scan_output_min     0
} {
    if {![info exists $name]} {
        set $name $value
    }
}

# ----------------------------------------------------------------------------
# Clock clk_smp
# ----------------------------------------------------------------------------

create_clock -name clk_smp -period $clk_smp_period [get_ports clk_smp]
set_clock_uncertainty -setup 28 [get_clocks clk_smp]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_smp]
set_max_transition -clock_path 80 [get_clocks clk_smp]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$scan_en_mode ne "free"} {
    # Sign-off modes hold scan_en at 0 (func) or 1 (shift). The flow leaves it
    # free so that repair sees the scan hops and the registers behind clock
    # gates, which an ICG with SE at 1 hides from the timer.
    set_case_analysis $scan_en_mode [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The histogram macros have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

set_max_transition $data_transition [current_design]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# The timing views leave the driver out, because write_timing_model would
# count it into every arc and the top drives the ports with its own cells
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every slice input and output is registered at the slice boundary, and the
# top drives and captures them with registers beside the slice: the ingress
# row under its south edge, the event registers and the register bus above
# its north edge. A port path therefore holds one register and one short wire
# on each side of the boundary, so the period less the setup uncertainty is
# split evenly: each side gets half of 941 - 28 = 913 ps, which is 456 ps.
# Hold is checked from the clock edge itself (minimum delays of 0); the
# production stepping takes the worst of the four placements instead.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_smp]
set budget  [expr {($clk_smp_period - 28) / 2.0}]

set sample_inputs [get_ports {smp_valid smp_data[*]}]
set config_inputs [get_ports {rst_smp cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set event_outputs [get_ports {evt_valid[*] evt_pos[*] evt_class[*] evt_slow[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Sample bus
set_input_delay {*}$outside -max $budget $sample_inputs
set_input_delay {*}$outside -min $sample_input_min $sample_inputs

# Register bus and reset
set_input_delay {*}$outside -max $budget $config_inputs
set_input_delay {*}$outside -min $config_input_min $config_inputs
set_output_delay {*}$outside -max $budget $config_outputs
set_output_delay {*}$outside -min $config_output_min $config_outputs

# Events
set_output_delay {*}$outside -max $budget $event_outputs
set_output_delay {*}$outside -min $event_output_min $event_outputs

# Scan
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min $scan_input_min $scan_inputs
set_output_delay {*}$outside -max $budget $scan_outputs
set_output_delay {*}$outside -min $scan_output_min $scan_outputs
