# ============================================================================
# final.tcl : final database, DEF, netlist, SPEF and timing
# ============================================================================

set stage_corners {ss ff}
set ::clock_tree_built 1
source flow/open.tcl

set out    [file rootname $::env(OUT)]
set report $::env(REPORT_DIR)/6_final

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# An output register named after its port, cfg_rdata\[0\] say, clashes
# with the port net cfg_rdata[0] behind the port buffer. The SPEF reader
# takes the net's nodes for pins of the register and drops the net's
# parasitics, so such port nets are renamed (cfg_rdata_port[0]).
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {[$block findInst [string map {[ \\[ ] \\]} $name]] ne "NULL"} {
        $net rename [regsub {^(.*)\[(\d+)\]$} $name {\1_port[\2]}]
    }
}

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops the
# router's patches
global_connect
write_db $out.odb
write_def $out.def
write_verilog $out.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out.spef
foreach corner $stage_corners {
    read_spef -corner $corner $out.spef
}

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------

utl::redirectFileBegin $report.timing.rpt
foreach corner $stage_corners {
    puts "==== corner $corner"
    report_checks -scenes $corner -path_delay max -format slack_only
    report_checks -scenes $corner -path_delay min -format slack_only
    report_checks -scenes $corner -path_delay max -fields {fanout cap slew} -digits 1
    report_checks -scenes $corner -path_delay min -fields {fanout cap slew} -digits 1
}
puts "==== both corners"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# ECO allowance
# ----------------------------------------------------------------------------

# Data nets over 120 ps of slew at the slow corner and hold endpoints under
# +5 ps at the fast and the slow corner, against 3% of the cells
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr cells
    }
}

# The fast corner's slews are smaller, so the largest of both is the slow
# corner's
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
set file [open $report.eco.rpt w]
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

check_constraints
check_supply_pins
check_macros
