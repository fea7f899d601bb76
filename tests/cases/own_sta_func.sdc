# ============================================================================
# own_sta_func.sdc : functional mode of the small STA cases
# ============================================================================

create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 150 -clock clk [get_ports -quiet {din d enable}]
set_output_delay 50 -clock clk [get_ports -quiet {dout q}]
set_max_transition -clock_path 80 [all_clocks]
