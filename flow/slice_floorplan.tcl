# ============================================================================
# slice_floorplan.tcl : outline, macros, pins and taps of the slice
# ============================================================================

source flow/open.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/2_1_floorplan.rpt w]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Snap up to a multiple of a step
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# The scan stage swaps every DFFHQNx<n> for the SDFHx<n> of the same flavour,
# so its extra width is counted here, before the outline is drawn.
set db [ord::get_db]
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set unit_area  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
        set twin [$db findMaster SDFHx${size}_$flavour]
        set scan_area [expr {$scan_area + [master_area $twin] - $area}]
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the scanned cells, an allowance for the buffers and taps
# that placement adds, and the macros, at the target utilization. The die is
# the core plus a margin on each side, and stands upright at twice its width:
#   (W - 2m) (2W - 2m) = A   gives   W = (6m + sqrt(4m^2 + 8A)) / 4
set placed_area [expr {($cell_area + $scan_area) * (1 + $repair_allowance)}]
set core_target [expr {($placed_area + $macro_area) / $core_utilization}]
set margin      $core_margin
set width       [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_target)) / 4}]
set width       [snap $width $outline_step]
set height      [expr {$aspect_ratio * $width}]

initialize_floorplan \
    -site        $site \
    -die_area    [list 0 0 $width $height] \
    -core_area   [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core     [$block getCoreArea]
set core_x0  [microns [$core xMin]]
set core_y0  [microns [$core yMin]]
set core_x1  [microns [$core xMax]]
set core_y1  [microns [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

puts $report "Outline of $design, derived from the synthesized netlist"
puts $report ""
puts $report [format "%-40s %12s" "Figure" "Value"]
puts $report [string repeat - 53]
puts $report [format "%-40s %12.1f" "Standard cell area, um2" $cell_area]
puts $report [format "%-40s %12.1f" "Scan swap, um2" $scan_area]
puts $report [format "%-40s %12.2f" "Repair and tap allowance" $repair_allowance]
puts $report [format "%-40s %12.1f" "Macro area, um2" $macro_area]
puts $report [format "%-40s %12.2f" "Target utilization" $core_utilization]
puts $report [format "%-40s %12.1f" "Core area needed, um2" $core_target]
puts $report [format "%-40s %12.3f" "Die width, um" $width]
puts $report [format "%-40s %12.3f" "Die height, um" $height]
puts $report [format "%-40s %12.3f x %.3f" "Core, um" $core_width $core_height]
puts $report [format "%-40s %12.1f %%" "Expected utilization" \
    [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]
puts $report ""

# ----------------------------------------------------------------------------
# Histogram macros
# ----------------------------------------------------------------------------

# Both histograms take their samples from the boundary input registers, as
# the level unit does, so the macros stand beside the band that holds those
# registers, the level unit and the histogram logic, centred on it. One
# macro stands against each side edge, and the west one is mirrored so that
# both pin edges face the logic between them.
set band_area 0.0
foreach unit [dict keys $unit_area] {
    foreach pattern $south_band_units {
        if {[string match $pattern $unit]} {
            set band_area [expr {$band_area + [dict get $unit_area $unit]}]
        }
    }
}
set band_height [expr {$band_area / ($core_width * $core_utilization)}]

set macro_master [$db findMaster [lindex $macros 0]]
set macro_width  [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set macro_y [expr {$core_y0 + max($macro_halo, ($band_height - $macro_height) / 2)}]
set macro_y [expr {$core_y0 + [snap [expr {$macro_y - $core_y0}] $row_height]}]

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set side ""
    foreach {pattern edge} $macro_sides {
        if {[string match $pattern $name]} {
            set side $edge
        }
    }
    if {$side eq "west"} {
        set x $core_x0
        set orientation MY
    } elseif {$side eq "east"} {
        set x [expr {$core_x1 - $macro_width}]
        set orientation R0
    } else {
        error "macro $name has no side"
    }
    place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    incr placed
    puts $report [format "%-40s %s at (%.3f, %.3f) %s" "Macro, $side" $name $x $macro_y $orientation]
}
if {$placed != [llength $macro_sides] / 2} {
    error "placed $placed macros, expected [expr {[llength $macro_sides] / 2}]"
}
puts $report [format "%-40s %12.1f" "South band height, um" $band_height]
check_macros

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spread pins evenly over a stretch of one edge, in the order given
proc place_edge_pins {names edge x0 x1} {
    global pin_layer pin_size width height
    set count [llength $names]
    set step [expr {($x1 - $x0) / $count}]
    set y [expr {$edge eq "south" ? 0 : $height}]
    set index 0
    foreach name $names {
        set x [expr {$x0 + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
            -pin_size $pin_size -force_to_die_boundary
        incr index
    }
}

# Bus widths as the netlist has them
proc port_width {port} {
    global block
    set count 0
    foreach bterm [$block getBTerms] {
        if {[string match "$port\\\[*" [$bterm getName]]} {
            incr count
        }
    }
    return $count
}
set lanes      [expr {[port_width smp_data] / 8}]
set edge_slots [port_width evt_valid]

proc bits {port width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$port\[$bit\]"
    }
    return $names
}

# Sample lanes run up the logic between the macros, lane 0 in the west, so
# each lane's pins lie under its own column. The clock and the valid bit
# enter in a gap at the middle, below the centre of the clock tree.
set middle     [expr {$width / 2}]
set logic_x0   [expr {$core_x0 + $macro_width + $macro_halo}]
set logic_x1   [expr {$core_x1 - $macro_width - $macro_halo}]
set lane_width [expr {($logic_x1 - $logic_x0 - 2 * $middle_gap) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "smp_data\[[expr {8 * $lane + $bit}]\]"
    }
    set x0 [expr {$logic_x0 + $lane * $lane_width}]
    if {$lane >= $lanes / 2} {
        set x0 [expr {$x0 + 2 * $middle_gap}]
    }
    place_edge_pins $names south $x0 [expr {$x0 + $lane_width}]
}
place_edge_pins {smp_valid clk_smp} south [expr {$middle - $middle_gap}] [expr {$middle + $middle_gap}]

# Scan enable and scan inputs come in at the west end of the south edge, and
# the chains follow the pipeline north to the scan outputs.
place_edge_pins [concat scan_en [bits scan_in 4]] south $core_x0 [expr {$logic_x0 - $macro_halo}]

# Events leave at the north edge towards the top's event registers, slot by
# slot, and the register bus and reset sit east of them, nearer the top's
# register block.
set north_x0  [expr {$core_x0 + 0.5}]
set north_mid [expr {$core_x0 + 0.55 * $core_width}]
set events {}
for {set slot 0} {$slot < $edge_slots} {incr slot} {
    lappend events "evt_valid\[$slot\]" "evt_slow\[$slot\]"
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend events "evt_class\[[expr {3 * $slot + $bit}]\]"
    }
    for {set bit 0} {$bit < 7} {incr bit} {
        lappend events "evt_pos\[[expr {7 * $slot + $bit}]\]"
    }
}
place_edge_pins [concat [bits scan_out 4] $events] north $north_x0 $north_mid
set config [concat rst_smp cfg_req cfg_we cfg_ack [bits cfg_addr 10] [bits cfg_wdata 32] [bits cfg_rdata 32]]
place_edge_pins $config north $north_mid [expr {$core_x1 - 0.5}]

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "pin [$bterm getName] has no place"
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced pins without a place"
}

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------

# Rows are cut around each macro by its halo, and a placement blockage over
# the halo keeps global placement out of it too
tapcell \
    -distance        $tap_distance \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell \
    -halo_width_x    $macro_halo \
    -halo_width_y    $macro_halo

close $report
write_db $::env(OUT)
