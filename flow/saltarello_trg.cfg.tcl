# ============================================================================
# saltarello_trg.cfg.tcl : synthesis settings of the top level
# ============================================================================

source flow/top_config.tcl

set clock_period_ps  941

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slices are hardened apart, so the top is mapped with trg_slice as a
# black box. Its netlist then instantiates the slice by name alone.
set blackboxes       {trg_slice}

# The slice's RTL is still parsed for its ports, and its histogram wrapper
# names the slice's own macro, which must resolve.
lappend macros       fakeregfile_128x64

set abc_libs         [kit_cell_libs SS L]
set abc_script       flow/abc_speed.abc
set abc_driver       BUFx2_ASAP7_75t_L
set abc_load_ff      3.9
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}


# The black box carries the slice's local parameters onto its instances, and
# the timer's Verilog reader rejects a parameter on a cell it reads from LEF
# and Liberty (STA-0171). They are removed just before the netlist is written.
rename write_verilog write_mapped_verilog
proc write_verilog {args} {
    global blackboxes
    set listing $::env(REPORT_DIR)/blackbox_instances.il
    foreach module $blackboxes {
        tee -q -o $listing dump t:$module
        set file [open $listing]
        set text [read $file]
        close $file
        foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
            setparam -unset $name t:$module
        }
    }
    write_mapped_verilog {*}$args
}
