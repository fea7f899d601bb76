# ============================================================================
# synth.tcl : Yosys synthesis of one level
# ============================================================================

yosys -import

set config $::env(CONFIG)
set out    $::env(OUT)
set report $::env(REPORT_DIR)
source flow/kit.tcl
source $config

set slow_libs [kit_cell_libs SS $vts]
set flop_lib  [lindex [kit_cell_libs SS [lindex $vts 0]] end]

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells and macros instantiated by the wrappers stay black boxes
foreach lib $slow_libs {
    read_liberty -lib $lib
}
foreach macro $macros {
    read_liberty -lib [kit_macro_lib $macro]
}

set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# ----------------------------------------------------------------------------

# Kogge-Stone carry chains in place of ripple ones. The kit's full-adder map
# is left out, because FAx1 and HAxp5 chains were too slow for the clock.
synth -top $design -noabc -extra-map +/choices/kogge-stone.v

# Registers are named after their output wires before mapping, so that the
# netlist's flip-flops carry the RTL's register names.
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt_clean -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

set constraints $report/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file

set abc_args [list -script $abc_script -D $clock_period_ps -constr $constraints]
foreach lib $abc_libs {
    lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args

setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ----------------------------------------------------------------------------
# Cell count by unit, then flat netlist
# ----------------------------------------------------------------------------

set stat_args {}
foreach lib [concat $slow_libs [lmap macro $macros {kit_macro_lib $macro}]] {
    lappend stat_args -liberty $lib
}
tee -q -o $report/synth_units.json stat -json -hierarchy -top $design {*}$stat_args
tee -q -o $report/synth_units.rpt stat -hierarchy -top $design {*}$stat_args

# Cells get public names before flattening, so that every cell keeps its
# unit's instance name as a prefix for floorplanning and reports.
yosys rename -enumerate
flatten
opt_clean -purge
splitnets
check -assert -mapped
tee -q -o $report/synth_level.json stat -json {*}$stat_args
tee -q -o $report/synth_level.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out
