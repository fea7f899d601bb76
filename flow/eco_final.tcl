# ============================================================================
# eco_final.tcl : files, timing and report of an ECO revision
# ============================================================================

set stage_corners {ss tt ff}
set ::clock_tree_built 1
set ::env(INPUT) $::env(FINAL_INPUT)

# The top's ECO names top_open.tcl, which reads the slice views
if {[info exists ::env(OPEN)]} {
    set corners $stage_corners
    source $::env(OPEN)
} else {
    source flow/open.tcl
}
source flow/eco_figures.tcl

set out    [file rootname $::env(OUT)]
set report $::env(REPORT_DIR)/$::env(STAGE)
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# A buffer at an output port gives the port's own name back to the port net.
# Where a register has that name too, the SPEF reader takes the net's nodes
# for the register's pins and drops its parasitics, so the net is renamed.
# The final stage's name (evt_pos_port[25]) now belongs to the net ahead of
# the new buffer, so the port net becomes evt_pos_port_eco[25].
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {[$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} {
        continue
    }
    foreach suffix {_port _port_eco} {
        set renamed [regsub {^(.*)\[(\d+)\]$} $name "\\1$suffix\[\\2\]"]
        if {[$block findNet $renamed] eq "NULL"} {
            $net rename $renamed
            break
        }
    }
    if {[$net getName] eq $name} {
        error "no free name for the port net $name"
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
if {[info exists netlist_removed_cells]} {
    write_verilog -remove_cells $netlist_removed_cells $out.v
} else {
    write_verilog $out.v
}

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out.spef
set_propagated_clock [all_clocks]
foreach corner $stage_corners {
    read_spef -corner $corner $out.spef
}
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

set changes [read [open $report.changes]]
set route   [read [open $report.route]]
set slew_limit  [dict get $changes slew_limit]
set slew_target [dict get $changes slew_target]
set routed [eco_figures $slew_limit $slew_target]
print_figures routed $routed

utl::redirectFileBegin $report.timing.rpt
foreach corner $stage_corners {
    puts "==== corner $corner"
    report_checks -scenes $corner -path_delay max -format end -group_path_count 5
    report_checks -scenes $corner -path_delay min -format end -group_path_count 5
    report_checks -scenes $corner -path_delay min -fields {fanout cap slew} -digits 1
}
puts "==== setup at ss"
report_checks -scenes ss -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set before   [dict get $changes before]
set repaired [dict get $changes repaired]
set limit    [format %.0f $slew_limit]
set rows [list \
    "Hold WNS at FF, 10 ps (ps)"            hold_ff      %.1f \
    "Hold WNS at TT, 10 ps (ps)"            hold_tt      %.1f \
    "Hold WNS at SS, 10 ps (ps)"            hold_ss      %.1f \
    "Setup WNS at SS (ps)"                  setup_ss     %.1f \
    "Worst data slew (ps)"                  worst_slew   %.1f \
    "Data nets over $limit ps"              nets_over    %d \
    "Data pins over $limit ps"              pins_over    %d \
    "Data nets over [format %.0f $slew_target] ps" nets_target %d \
    "Standard cells"                        cells        %d \
    "Hold buffers"                          hold_buffers %d \
    "Hold buffers, % of cell area"          hold_pct     %.2f \
]
set lines [list [format "%-36s %10s %10s %10s" Figure Before Repaired Routed] [string repeat - 69]]
foreach {label key form} $rows {
    set values {}
    foreach figures [list $before $repaired $routed] {
        lappend values [format $form [dict get $figures $key]]
    }
    lappend lines [format "%-36s %10s %10s %10s" $label {*}$values]
}

set standard_cells [dict get $before cells]
set changed [expr {[dict get $changes added] + [dict get $changes resized] \
    + [dict get $changes moved] + [dict get $changes removed]}]
set changed_pct [expr {100.0 * $changed / $standard_cells}]
lappend lines "" [format "%-36s %10s" Change Cells] [string repeat - 47]
foreach {label value} [list \
    "Added"                                 [dict get $changes added] \
    "Resized"                               [dict get $changes resized] \
    "  of which flavour only"               [dict get $changes swapped] \
    "Moved"                                 [dict get $changes moved] \
    "Removed"                               [dict get $changes removed] \
    "Changed"                               $changed \
    "Changed, % of standard cells"          [format %.2f $changed_pct] \
    "Allowance, $eco_change_limit_pct% of $standard_cells" [dict get $changes allowed] \
    "Nets routed again"                     [dict get $changes rerouted] \
    "Route attempts"                        [dict get $route attempts] \
    "Antenna violations"                    [dict get $route antennas] \
] {
    lappend lines [format "%-36s %10s" $label $value]
}
lappend lines "" \
    "Before: the routed input with its SPEF. Repaired: the same, with the" \
    "changed nets estimated from placement. Routed: extracted after the" \
    "incremental route. Timing with [file tail $flow_sdc], scan_en free."

set file [open $report.rpt w]
puts $file [join $lines "\n"]
close $file
puts "==== eco figures"
puts [join $lines "\n"]

check_supply_pins
check_macros

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults {}
if {[dict get $routed pins_over]} {
    lappend faults "[dict get $routed pins_over] data pins over $limit ps"
}
foreach corner {ff tt ss} {
    if {[dict get $routed hold_$corner] < 0} {
        lappend faults "hold at [string toupper $corner] [format %.1f [dict get $routed hold_$corner]] ps"
    }
}
if {[dict get $routed setup_ss] < 0} {
    lappend faults "setup at SS [format %.1f [dict get $routed setup_ss]] ps"
}
if {[dict get $routed hold_pct] >= $eco_hold_limit_pct} {
    lappend faults "hold buffers [format %.2f [dict get $routed hold_pct]]% of cell area"
}
if {$changed > [dict get $changes allowed]} {
    lappend faults "$changed cells changed"
}
if {[llength $faults]} {
    foreach suffix {odb def v spef} {
        file rename -force $out.$suffix ${out}_failed.$suffix
    }
    error "ECO result misses: [join $faults {, }]"
}
