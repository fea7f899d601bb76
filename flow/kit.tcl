# ============================================================================
# kit.tcl : ASAP7 views for synthesis and layout
# ============================================================================

set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# Compressed Liberty is unzipped by make into build/kit, because ABC reads
# plain files only.
set kit_copies  build/kit

# Threshold flavours: tag in cell names and tag in file names
set kit_vt_files {L LVT R RVT SL SLVT}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Standard cells of one corner (SS, TT, FF) in the given flavours
proc kit_cell_libs {corner vts} {
    global kit_lib_dir kit_copies kit_vt_files
    set libs {}
    foreach vt $vts {
        set tag [dict get $kit_vt_files $vt]
        lappend libs $kit_copies/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib
        lappend libs $kit_copies/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib
        lappend libs $kit_copies/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib
        lappend libs $kit_copies/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib
        lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    return $libs
}

# Memory macros have one typical view, which serves every corner
proc kit_macro_lib {name} {
    global kit_lib_dir
    return $kit_lib_dir/$name.lib
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef

proc kit_cell_lefs {vts} {
    global kit_lef_dir
    set lefs {}
    foreach vt $vts {
        lappend lefs $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $lefs
}

proc kit_macro_lef {name} {
    global kit_lef_dir
    return $kit_lef_dir/$name.lef
}
