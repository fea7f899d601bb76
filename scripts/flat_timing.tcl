# ============================================================================
# flat_timing.tcl : setup and hold across both levels
# ============================================================================

source flow/kit.tcl
source scripts/annotation.tcl
suppress_msg 1212

set corner $::env(CORNER)
set design $::env(DESIGN)

# A % in a SPEF's path stands for the corner (ss, tt or ff)
set top_spef   [string map [list % [string tolower $corner]] $::env(TOP_SPEF)]
set block_spef [string map [list % [string tolower $corner]] $::env(BLOCK_SPEF)]
foreach file [concat $::env(NETLISTS) $top_spef $block_spef $::env(SDC)] {
    if {![file exists $file]} {
        puts "flat_timing: FAIL, no file $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Views, netlists and parasitics
# ----------------------------------------------------------------------------

# No view of the block is read: its instances link to its own netlist
foreach lib [kit_cell_libs $corner {L R SL}] {
    read_liberty $lib
}
foreach macro $::env(MACROS) {
    read_liberty [kit_macro_lib $macro]
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $design

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $top_spef
set instances $::env(BLOCK_INSTANCES)
foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
        puts "flat_timing: FAIL, no instance $instance"
        exit 1
    }
    read_spef -path $instance $block_spef
}

if {[catch {missing_parasitics} result]} {
    puts "flat_timing: FAIL, $result"
    exit 1
}
lassign $result missing partial

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the top's own
# registers, which sign-off reads with the slices as Liberty models. Here
# the slices' registers would outweigh them, so the SDC is read again with
# the top's register nearest that mean, midway between early and late
# arrival, as each clock's reference. In shift mode the timer passes no
# edge through the clock gates, which would take their registers out of the
# mean. Sign-off keeps one reference register for both modes (run C8), so
# scan_en is held at 0 while it is found and the mode's SDC sets it after.
if {[get_ports -quiet scan_en] ne ""} {
    set_case_analysis 0 [get_ports scan_en]
}
set port_reference {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set inside 0
        foreach instance $instances {
            if {[string first $instance/ $name] == 0} {
                set inside 1
            }
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$inside || ![string is double -strict $late] || ![string is double -strict $early]
            || abs($late) > 1e6 || abs($early) > 1e6} {
            continue
        }
        dict set arrivals $name [expr {($late + $early) / 2.0}]
    }
    if {![dict size $arrivals]} {
        puts "flat_timing: FAIL, no register of the top on $clock"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest ""
    dict for {name arrival} $arrivals {
        if {$nearest eq "" || abs($arrival - $mean) < $distance} {
            set nearest  $name
            set distance [expr {abs($arrival - $mean)}]
        }
    }
    dict set port_reference $clock $nearest
    puts [format "Port reference of %s: %s, mean of %d top registers %.1f ps" \
        $clock $nearest [dict size $arrivals] $mean]
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]

puts "Flat timing of $design with [llength $instances] blocks, corner $corner, [file tail $::env(SDC)]"
puts "Netlists: $::env(NETLISTS)"
puts "Parasitics: $top_spef, $block_spef at $instances"
# A partly annotated net, such as a port net whose SPEF nodes the reader
# misses, is counted but does not fail the run
puts "[llength $missing] drivers without parasitics, [llength $partial] partly without"
puts [format "%-8s %12s %12s" Check "WNS (ps)" "TNS (ps)"]
puts [format "%-8s %12.1f %12.1f" setup $setup $setup_tns]
puts [format "%-8s %12.1f %12.1f" hold $hold $hold_tns]

# Endpoints that a production hold uncertainty of 10 ps would reach
sta::redirect_string_begin
report_checks -path_delay min -slack_max 5 -group_path_count 100000 -endpoint_path_count 1 -format end
set near_text [sta::redirect_string_end]
set near_hold {}
foreach line [split $near_text "\n"] {
    if {[regexp {^\s*(\S+)\s.*\((MET|VIOLATED)\)\s*$} $line -> name]} {
        dict set near_hold $name 1
    }
}
puts "[dict size $near_hold] hold endpoints under +5 ps"
puts ""
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

set failures {}
if {[llength $missing]} {
    lappend failures "[llength $missing] drivers without parasitics ([join [lrange $missing 0 4] {, }])"
}
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    lappend failures "no constrained path"
} else {
    if {$setup < 0} {
        lappend failures [format "setup WNS %.1f ps" $setup]
    }
    if {$hold < 0} {
        lappend failures [format "hold WNS %.1f ps" $hold]
    }
}
if {[llength $failures]} {
    puts "flat_timing: FAIL, [join $failures {, }]"
    exit 1
}
puts [format "flat_timing: PASS, setup %.1f ps, hold %.1f ps" $setup $hold]
