# ============================================================================
# top_final.tcl : final database, DEF, netlist and routed timing
# ============================================================================

set corners {ss ff}
set ::clock_tree_built 1
source flow/top_open.tcl

set out        $::env(OUT)
set base       [file rootname $out]
set report_dir $::env(REPORT_DIR)
set stage      $::env(STAGE)

# The database and the DEF are written ahead of extraction, which drops the
# router's patches
write_db  $out
write_def $base.def
write_verilog -remove_cells [concat TAPCELL* $fill_cells] $base.v

# ----------------------------------------------------------------------------
# Routed timing at both corners
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $base.spef
foreach corner $corners {
    read_spef -corner $corner $base.spef
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.drv.rpt
report_clock_skew > $report_dir/$stage.skew.rpt
report_clock_latency -include_internal_latency >> $report_dir/$stage.skew.rpt

set summary_file $report_dir/$stage.summary
file delete $summary_file
foreach corner $corners {
    foreach delay {max min} {
        report_checks -scenes $corner -path_delay $delay -group_path_count 1 -format end >> $summary_file
    }
}
report_checks -scenes ss -path_delay max -to [all_registers -data_pins] -group_path_count 1 -format end >> $summary_file
report_tns >> $summary_file
report_design_area >> $summary_file
puts [read [open $summary_file]]
