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
# The port budgets count from the register nearest the mean arrival on the
# extracted clock, as sign-off picks it; read before the SPEF, they counted
# from a register 9.1 ps later at the slow corner in run C11
read_constraints $flow_sdc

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

# ----------------------------------------------------------------------------
# ECO allowance
# ----------------------------------------------------------------------------

# Data nets over 120 ps of slew at the slow corner and hold endpoints under
# +5 ps at the fast and the slow corner, against 3% of the top's own cells
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
        && [lsearch -exact $fill_cells [$master getName]] < 0} {
        incr cells
    }
}
set slow_nets {}
foreach pin [get_pins -hierarchical -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
        continue
    }
    if {[get_property $pin slew_max] > 120.0} {
        set net [get_nets -of_objects $pin]
        if {[llength $net]} {
            dict set slow_nets [get_full_name $net] 1
        }
    }
}
set slow_nets [dict size $slow_nets]
# Endpoints under +5 ps of hold slack at one corner, by name
proc near_hold_endpoints {scene} {
    utl::redirectStringBegin
    report_checks -scenes $scene -path_delay min -slack_max 5 -group_path_count 100000 \
        -endpoint_path_count 1 -format end
    set text [utl::redirectStringEnd]
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s.*\((MET|VIOLATED)\)\s*$} $line -> name]} {
            dict set names $name 1
        }
    }
    return $names
}
set near_ff [near_hold_endpoints ff]
set near_ss [near_hold_endpoints ss]
set near_hold [dict size $near_ff]
set near_union [dict size [dict merge $near_ff $near_ss]]
set allowance [expr {int(0.03 * $cells)}]
set file [open $report_dir/$stage.eco.rpt w]
puts $file [format "%-44s %8s" Figure Value]
puts $file [string repeat - 53]
puts $file [format "%-44s %8d" "Cells, fill and taps aside" $cells]
puts $file [format "%-44s %8d" "ECO allowance, 3% of the cells" $allowance]
puts $file [format "%-44s %8d" "Data nets over 120 ps slew at SS" $slow_nets]
puts $file [format "%-44s %8d" "Hold endpoints under +5 ps at FF" $near_hold]
puts $file [format "%-44s %8d" "Hold endpoints under +5 ps at SS" [dict size $near_ss]]
puts $file [format "%-44s %8d" "Hold endpoints under +5 ps at FF or SS" $near_union]
close $file
puts "final: $cells cells, $slow_nets slow nets, $near_hold hold endpoints under +5 ps, allowance $allowance"
