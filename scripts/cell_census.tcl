# ============================================================================
# cell_census.tcl : standard cells by class at each stage
# ============================================================================

# Run from the repository root, for example
#   CONFIG=flow/top_config.tcl BLOCK_VIEWS=build/views BUILD=build/saltarello_trg \
#     openroad -no_init -no_splash -exit scripts/cell_census.tcl
# STAGES may list the stage files in flow order. The synthesized netlist
# comes first, since it gives the synthesized cells' names.
source flow/kit.tcl
source $::env(CONFIG)
suppress_message ORD 2011

set build $::env(BUILD)
if {[info exists ::env(STAGES)]} {
    set stages $::env(STAGES)
} else {
    set stages [list 1_synth.v]
    foreach file [lsort [glob -nocomplain -tails -directory $build {[2-6]_*.odb}]] {
        if {![regexp {_(groute|unfilled)\.odb$} $file]} {
            lappend stages $file
        }
    }
}
if {[file extension [lindex $stages 0]] ne ".v"} {
    puts "cell_census: FAIL, the first stage must be the synthesized netlist"
    exit 1
}
foreach stage $stages {
    if {![file exists $build/$stage]} {
        puts "cell_census: FAIL, no file $build/$stage"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Classes in table order, with their labels
set classes {
    synth   "Synthesized logic cells"
    scan    "  of which scan flip-flops"
    resized "  of which resized"
    ports   "Scan port buffers"
    repair  "Design repair buffers"
    clock   "Clock tree buffers"
    hold    "Hold buffers"
    setup   "Setup repair buffers"
    taps    "Taps and end caps"
    other   "Other cells"
    total   "Total without fillers"
    filler  "Fillers and decaps"
}

# Name prefixes of added cells
set prefixes {
    clock  {clkbuf clkload delaybuf clkdelay clkrep}
    hold   {hold}
    setup  {rebuffer split clone}
    repair {place input output wire load_slew fanout}
    ports  {scan_in_buffer scan_out_buffer}
}

proc master_area {master} {
    set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Class of one standard cell
proc cell_class {inst master} {
    global prefixes synthesized
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        return filler
    }
    if {[string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]} {
        return taps
    }
    set name [$inst getName]
    if {[dict exists $synthesized $name]} {
        return synth
    }
    dict for {class list} $prefixes {
        foreach prefix $list {
            if {[string match $prefix* $name]} {
                return $class
            }
        }
    }
    return other
}

# The scan stage's DFFHQNx<n> to SDFHx<n> swap is no resize
proc resized {inst master} {
    global synthesized
    set was [dict get $synthesized [$inst getName]]
    set now [$master getName]
    if {[regexp {^DFFHQN(x\d_ASAP7_75t_\w+)$} $was -> tail] && $now eq "SDFH$tail"} {
        return 0
    }
    return [expr {$now ne $was}]
}

# Counts and areas of one block
proc census {block} {
    global classes
    set count [dict create]
    set area  [dict create]
    foreach {class label} $classes {
        dict set count $class 0
        dict set area  $class 0.0
    }
    set others {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        # Macros and slices
        if {[$master isBlock]} {
            continue
        }
        set class [cell_class $inst $master]
        set cell_area [master_area $master]
        set members [list $class]
        if {$class eq "synth"} {
            if {[string match SDF* [$master getName]]} {
                lappend members scan
            }
            if {[resized $inst $master]} {
                lappend members resized
            }
        }
        if {$class ne "filler"} {
            lappend members total
        }
        if {$class eq "other"} {
            lappend others [$inst getName]
        }
        foreach member $members {
            dict incr count $member
            dict set area $member [expr {[dict get $area $member] + $cell_area}]
        }
    }
    if {[llength $others]} {
        puts "cell_census: [llength $others] cells of no class, first [lrange $others 0 9]"
    }
    return [list $count $area]
}

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $vts] {
    read_lef $lef
}
foreach macro $macros {
    read_lef [kit_macro_lef $macro]
}
if {[info exists blocks]} {
    foreach name $blocks {
        read_lef $block_views/$name.lef
    }
}
read_verilog $build/[lindex $stages 0]
link_design $design

set synthesized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set synthesized [$inst getName] [[$inst getMaster] getName]
    }
}

set results [list [census [ord::get_db_block]]]

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

foreach stage [lrange $stages 1 end] {
    set db [odb::dbDatabase_create]
    odb::read_db $db $build/$stage
    lappend results [census [[$db getChip] getBlock]]
    odb::dbDatabase_destroy $db
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Columns carry the stage number, 1 for synthesis
proc stage_number {stage} {
    regexp {^\d(_\d+)?} [file tail $stage] number
    return $number
}

proc print_table {title index format} {
    global classes stages results
    puts "\n$title"
    set line [format "%-30s" Class]
    foreach stage $stages {
        append line [format " %9s" [stage_number $stage]]
    }
    puts $line
    puts [string repeat - [string length $line]]
    foreach {class label} $classes {
        set line [format "%-30s" $label]
        foreach result $results {
            append line [format " %9s" [format $format [dict get [lindex $result $index] $class]]]
        }
        puts $line
    }
}

puts "Cell census of $design in $build"
foreach stage $stages {
    puts [format "  %-5s %s" [stage_number $stage] $stage]
}
print_table "Cells" 0 %d
print_table "Cell area (um2)" 1 %.1f
