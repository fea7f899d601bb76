# ============================================================================
# top_slice_provisional.tcl : estimated slice views before its placement
# ============================================================================
#
# Usage: tclsh flow/top_slice_provisional.tcl OUT_DIR
#
# The LEF has the estimated outline and the pins of the Saltarello-TRG
# Interface, section 7. The Liberty views time every pin against an ideal
# clk_smp with nominal register figures. Both stand in for the placed slice's
# views until they exist, and every figure that rests on them is an estimate.

set out_dir [lindex $argv 0]
file mkdir $out_dir

set edge_slots 8

# ----------------------------------------------------------------------------
# Outline and grid
# ----------------------------------------------------------------------------

# 1200 sites by 480 rows, the 2:1 outline of the slice at its planned density
set width  64.800
set height 129.600

set pin_layer  M5
set pin_width  0.024
set pin_depth  0.240
set pin_track  0.048

set strap_width  0.288
set strap_pitch  5.400
set strap_offset 0.513
set strap_gap    0.384

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "${name}\[$bit\]" }
    return $bits
}

set south_inputs [concat \
    [bus scan_in 4] scan_en rst_smp smp_valid [bus smp_data 128] clk_smp]
set north_inputs [concat cfg_req cfg_we [bus cfg_addr 10] [bus cfg_wdata 32]]
set north_outputs [concat \
    cfg_ack [bus cfg_rdata 32] \
    [bus evt_valid $edge_slots] [bus evt_pos [expr {7 * $edge_slots}]] \
    [bus evt_class [expr {3 * $edge_slots}]] [bus evt_slow $edge_slots] \
    [bus scan_out 4]]

set direction {}
foreach pin [concat $south_inputs $north_inputs] { dict set direction $pin INPUT }
foreach pin $north_outputs { dict set direction $pin OUTPUT }

# Spread a list of pins evenly over the edge, on the pin layer's tracks
proc spread {pins} {
    global width pin_track
    set count [llength $pins]
    set margin 2.0
    set step [expr {($width - 2 * $margin) / $count}]
    set places {}
    set index 0
    foreach pin $pins {
        set x [expr {$margin + ($index + 0.5) * $step}]
        set x [expr {round($x / $pin_track) * $pin_track + 0.012}]
        lappend places $pin $x
        incr index
    }
    return $places
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set lef [open $out_dir/trg_slice.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO trg_slice"
puts $lef "  FOREIGN trg_slice 0 0 ;"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [format %.3f $width] BY [format %.3f $height] ;"
puts $lef "  SYMMETRY X Y ;"

proc write_pin {lef name dir x y0 y1} {
    global pin_layer pin_width
    set half [expr {$pin_width / 2}]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $dir ;"
    puts $lef "    USE [expr {$name eq {clk_smp} ? {CLOCK} : {SIGNAL}}] ;"
    puts $lef "    PORT"
    puts $lef "      LAYER $pin_layer ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" \
        [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
    puts $lef "    END"
    puts $lef "  END $name"
}

foreach {pin x} [spread $south_inputs] {
    write_pin $lef $pin INPUT $x 0.000 $pin_depth
}
foreach {pin x} [spread [concat $north_inputs $north_outputs]] {
    write_pin $lef $pin [dict get $direction $pin] $x \
        [expr {$height - $pin_depth}] $height
}

# Supply straps on M6, VDD and VSS alternating up the block
foreach {net use shift} [list VDD POWER 0.0 VSS GROUND $strap_gap] {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M6 ;"
    for {set y [expr {$strap_offset + $shift}]} \
        {$y + $strap_width < $height} {set y [expr {$y + $strap_pitch}]} {
        puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" \
            $y $width [expr {$y + $strap_width}]]
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
    puts $lef "    LAYER $layer ;"
    puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}
puts $lef "  END"
puts $lef "END trg_slice"
puts $lef "END LIBRARY"
close $lef

# ----------------------------------------------------------------------------
# Liberty, one file a corner
# ----------------------------------------------------------------------------

# Nominal boundary register figures (ps): setup, hold, clock to output
set figures {
    ss {0.63 100 40 10 90}
    tt {0.70 25  25 8  60}
    ff {0.77 0   18 6  45}
}

proc scalar {group value} {
    return "$group (scalar) { values (\"$value\"); }"
}

proc write_bus_type {lib width} {
    puts $lib "  type (bus_$width) \{"
    puts $lib "    base_type : array ;"
    puts $lib "    data_type : bit ;"
    puts $lib "    bit_width : $width ;"
    puts $lib "    bit_from : [expr {$width - 1}] ;"
    puts $lib "    bit_to : 0 ;"
    puts $lib "    downto : true ;"
    puts $lib "  \}"
}

proc write_arcs {lib dir setup hold clock_to_out} {
    if {$dir eq "INPUT"} {
        puts $lib "      capacitance : 0.6 ;"
        foreach {type value} [list setup_rising $setup hold_rising $hold] {
            puts $lib "      timing () \{"
            puts $lib "        related_pin : \"clk_smp\" ;"
            puts $lib "        timing_type : $type ;"
            puts $lib "        [scalar rise_constraint $value]"
            puts $lib "        [scalar fall_constraint $value]"
            puts $lib "      \}"
        }
    } else {
        puts $lib "      max_capacitance : 46 ;"
        puts $lib "      timing () \{"
        puts $lib "        related_pin : \"clk_smp\" ;"
        puts $lib "        timing_type : rising_edge ;"
        puts $lib "        [scalar cell_rise $clock_to_out]"
        puts $lib "        [scalar cell_fall $clock_to_out]"
        puts $lib "        [scalar rise_transition 20]"
        puts $lib "        [scalar fall_transition 20]"
        puts $lib "      \}"
    }
}

# Group the pins into buses by their base name
set buses {}
foreach pin [concat $south_inputs $north_inputs $north_outputs] {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $pin {}
    }
}

foreach {corner values} $figures {
    lassign $values volts celsius setup hold clock_to_out
    set lib [open $out_dir/trg_slice_$corner.lib w]
    puts $lib "library (trg_slice_$corner) \{"
    puts $lib "  comment : \"provisional estimate, not the placed slice\" ;"
    puts $lib "  delay_model : table_lookup ;"
    puts $lib "  time_unit : \"1ps\" ;"
    puts $lib "  voltage_unit : \"1V\" ;"
    puts $lib "  current_unit : \"1mA\" ;"
    puts $lib "  leakage_power_unit : \"1pW\" ;"
    puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
    puts $lib "  capacitive_load_unit (1, ff) ;"
    puts $lib "  nom_process : 1 ;"
    puts $lib "  nom_voltage : $volts ;"
    puts $lib "  nom_temperature : $celsius ;"
    puts $lib "  voltage_map (VDD, $volts) ;"
    puts $lib "  voltage_map (VSS, 0) ;"
    puts $lib "  input_threshold_pct_rise : 50 ;"
    puts $lib "  input_threshold_pct_fall : 50 ;"
    puts $lib "  output_threshold_pct_rise : 50 ;"
    puts $lib "  output_threshold_pct_fall : 50 ;"
    puts $lib "  slew_lower_threshold_pct_rise : 10 ;"
    puts $lib "  slew_upper_threshold_pct_rise : 90 ;"
    puts $lib "  slew_lower_threshold_pct_fall : 10 ;"
    puts $lib "  slew_upper_threshold_pct_fall : 90 ;"
    puts $lib "  default_max_transition : 320 ;"
    set widths {}
    dict for {base bits} $buses {
        if {[llength $bits]} { dict set widths [llength $bits] 1 }
    }
    foreach width_value [lsort -integer [dict keys $widths]] {
        write_bus_type $lib $width_value
    }
    puts $lib "  cell (trg_slice) \{"
    puts $lib "    area : [format %.2f [expr {$width * $height}]] ;"
    puts $lib "    interface_timing : true ;"
    puts $lib "    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }"
    puts $lib "    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }"
    dict for {base bits} $buses {
        set dir [dict get $direction [expr {[llength $bits] ? "$base\[0\]" : $base}]]
        set liberty_dir [string tolower $dir]
        if {[llength $bits]} {
            puts $lib "    bus ($base) \{"
            puts $lib "      bus_type : bus_[llength $bits] ;"
            puts $lib "      direction : $liberty_dir ;"
        } else {
            puts $lib "    pin ($base) \{"
            puts $lib "      direction : $liberty_dir ;"
        }
        puts $lib "      related_power_pin : VDD ;"
        puts $lib "      related_ground_pin : VSS ;"
        if {$base eq "clk_smp"} {
            puts $lib "      clock : true ;"
            puts $lib "      capacitance : 1.2 ;"
        } else {
            write_arcs $lib $dir $setup $hold $clock_to_out
        }
        puts $lib "    \}"
    }
    puts $lib "  \}"
    puts $lib "\}"
    close $lib
}

puts "provisional slice views written to $out_dir"
