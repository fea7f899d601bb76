# ============================================================================
# top_floorplan.tcl : outline, slices, record macros and pins
# ============================================================================

source flow/top_open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Round up to a multiple of a grid step, in um
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Instances by master
# ----------------------------------------------------------------------------

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Slices in channel order, by the channel index in the instance name
set slices {}
foreach inst [instances_of trg_slice] {
    if {![regexp {(\d+)\D*$} [$inst getName] -> channel]} {
        error "no channel index in slice instance [$inst getName]"
    }
    lappend slices [list $channel $inst]
}
set slices [lsort -integer -index 0 $slices]
if {[lmap entry $slices {lindex $entry 0}] ne {0 1 2 3}} {
    error "expected slices of channels 0 to 3, found [llength $slices]"
}

# Record banks in bank order
set banks {}
foreach inst [instances_of fakeram_256x64] {
    lappend banks [list [$inst getName] $inst]
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 2} {
    error "expected two record banks, found [llength $banks]"
}

set slice_master [[lindex $slices 0 1] getMaster]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Block origins sit on 0.432 um in x and 2.16 um in y, common multiples of
# the site, the row and the M4 and M5 track pitches, so that every block pin
# lies on a routing track.
set grid_x 0.432
set grid_y 2.16
set row_height 0.27

set core_margin   2.16
set west_strip    3.8
set south_strip   8.0
set north_strip   20.0
set channel_width 10.0
set column_logic  12.0
set column_margin 3.0

set slice_x0    [snap [expr {$core_margin + $west_strip}] $grid_x]
set slice_y0    [snap [expr {$core_margin + $south_strip}] $grid_y]
set slice_pitch [snap [expr {$slice_width + $channel_width}] $grid_x]

set slices_east [expr {$slice_x0 + 3 * $slice_pitch + $slice_width}]
set bank_x      [snap [expr {$slices_east + $column_logic}] $grid_x]
set core_east   [snap [expr {$bank_x + $bank_width + $column_margin}] $grid_x]
set die_width   [expr {$core_east + $core_margin}]

set slices_north [expr {$slice_y0 + $slice_height}]
set core_rows    [expr {int(ceil(($slices_north + $north_strip - $core_margin) / $row_height))}]
set core_north   [expr {$core_margin + $core_rows * $row_height}]
set die_height   [expr {$core_north + $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_east $core_north] \
    -site $site
source $kit_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, channel %.3f um, slice %.3f x %.3f um" \
    $die_width $die_height [expr {$slice_pitch - $slice_width}] $slice_width $slice_height]

# ----------------------------------------------------------------------------
# Slices along the south side, channel 0 at the west
# ----------------------------------------------------------------------------

foreach entry $slices {
    lassign $entry channel inst
    set x [expr {$slice_x0 + $channel * $slice_pitch}]
    place_inst -name [$inst getName] -origin [list $x $slice_y0] -orientation R0 -status FIRM
}

# ----------------------------------------------------------------------------
# Record banks in the east column, pins facing west
# ----------------------------------------------------------------------------

# Bank 1 stands under the north strip, where records are formed, and bank 0
# below it, leaving the south of the column to the register front end.
set bank_pitch [snap [expr {$bank_height + 4.0}] $grid_y]
set bank_y1    [expr {floor(($core_north - $bank_height - 2.0) / $grid_y) * $grid_y}]
set bank_y0    [expr {$bank_y1 - $bank_pitch}]
foreach inst $banks y [list $bank_y0 $bank_y1] {
    place_inst -name [$inst getName] -origin [list $bank_x $y] -orientation R0 -status FIRM
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

check_macros

# ----------------------------------------------------------------------------
# Rows, end caps and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Channels between the slices
# ----------------------------------------------------------------------------

# The slices leave the top only M7 above them, which runs north and south,
# so a cell in a channel pulls its east and west wires round a slice. The
# channel rows are removed with their taps, and the channels carry routes only.
# Four rows at the middle of the centre channel stay, under a placement
# blockage, for the repeater that carries the sample clock from its port to
# the north strip: across the whole channel, one buffer's wire broke the
# clock slew limit.
set channel_boxes {}
for {set channel 0} {$channel < 3} {incr channel} {
    set x0 [expr {$slice_x0 + $channel * $slice_pitch + $slice_width}]
    set x1 [expr {$slice_x0 + ($channel + 1) * $slice_pitch}]
    lappend channel_boxes [lmap value [list $x0 $slice_y0 $x1 $slices_north] {expr {round($value * $dbu)}}]
}

set trunk_rows 4
set trunk_y0 [expr {$core_margin + round(($slice_y0 + $slice_height / 2 - $core_margin) / $row_height - $trunk_rows / 2) * $row_height}]
set trunk_box [lreplace [lindex $channel_boxes 1] 1 1 [expr {round($trunk_y0 * $dbu)}]]
set trunk_box [lreplace $trunk_box 3 3 [expr {round(($trunk_y0 + $trunk_rows * $row_height) * $dbu)}]]

proc inside {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}

proc in_channel {box} {
    global channel_boxes trunk_box
    if {[inside $box $trunk_box]} {
        return 0
    }
    foreach channel $channel_boxes {
        if {[inside $box $channel]} {
            return 1
        }
    }
    return 0
}

set removed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell && [in_channel [$inst getBBox]]} {
        odb::dbInst_destroy $inst
        incr removed_taps
    }
}
set removed_rows 0
foreach row [$block getRows] {
    if {[in_channel [$row getBBox]]} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
puts "floorplan: $removed_rows channel rows and $removed_taps taps removed"
# The blockage leaves out the rows' end caps, since a cell under a blockage
# fails the placement check, and a slot in the second row, at the channel's
# centre under the clock port, of the repeater's width between two tap
# cells: the rows under the blockage get no fill, so the repeater's n-well
# would reach no tap (run T12, LVS)
set db [ord::get_db]
set trunk_rows_found {}
foreach row [$block getRows] {
    if {[inside [$row getBBox] $trunk_box]} {
        lappend trunk_rows_found [list [[$row getBBox] yMin] $row]
    }
}
set trunk_rows_found [lsort -integer -index 0 $trunk_rows_found]
set cap_width  [[$db findMaster $tap_cell] getWidth]
set slot_width [[$db findMaster $clock_root_buffer] getWidth]
set centre_dbu [expr {round(($slice_x0 + 2 * $slice_pitch - ($slice_pitch - $slice_width) / 2) * $dbu)}]
foreach entry $trunk_rows_found {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set x0 [expr {[$box xMin] + $cap_width}]
    set x1 [expr {[$box xMax] - $cap_width}]
    if {$row eq [lindex $trunk_rows_found 1 1]} {
        set site_width [[$row getSite] getWidth]
        set slot_x0 [expr {[$box xMin] + (($centre_dbu - $slot_width / 2 - [$box xMin]) / $site_width) * $site_width}]
        set slot_x1 [expr {$slot_x0 + $slot_width}]
        foreach {side tap_x} [list left [expr {$slot_x0 - $cap_width}] right $slot_x1] {
            set tap [odb::dbInst_create $block [$db findMaster $tap_cell] TAP_trunk_slot_$side]
            $tap setOrient [$row getOrient]
            $tap setLocation $tap_x [$box yMin]
            $tap setPlacementStatus FIRM
        }
        odb::dbBlockage_create $block $x0 [$box yMin] [expr {$slot_x0 - $cap_width}] [$box yMax]
        odb::dbBlockage_create $block [expr {$slot_x1 + $cap_width}] [$box yMin] $x1 [$box yMax]
    } else {
        odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
    }
}
puts [format "floorplan: %d rows kept for the clock trunk at %.3f um" $trunk_rows $trunk_y0]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "${name}\[$bit\]"
    }
    return $names
}

proc span {from to} {
    return [format "%.3f-%.3f" $from $to]
}

# Each sample port stands straight under its slice pin, on the same M5 track,
# so that the ingress register of every bit lies on a short vertical run.
set pin_depth 0.24
foreach entry $slices {
    lassign $entry channel inst
    set names [list "smp_valid\[$channel\]" smp_valid]
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names "smp_data\[[expr {128 * $channel + $bit}]\]" "smp_data\[$bit\]"
    }
    foreach {port slice_pin} $names {
        set box [[$inst findITerm $slice_pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name $port -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
            -pin_size [list 0.024 $pin_depth]
    }
}

# Sample clock and reset in the channel at the centre of the south edge
set centre [expr {$slice_x0 + 2 * $slice_pitch - ($slice_pitch - $slice_width) / 2}]
set centre [expr {round($centre / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk_smp -layer M5 -location [list $centre [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
place_pin -pin_name rst_smp_n -layer M5 -location [list [expr {$centre + 0.96}] [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]

# Trigger interface over the middle of the north edge
set trigger_pins [concat trg_arm trg_holdoff trg_rec_valid [bits trg_rec_data 64]]
set_io_pin_constraint -pin_names $trigger_pins \
    -region top:[span [expr {$slice_x0 + $slice_pitch}] [expr {$slice_x0 + 3 * $slice_pitch}]]

# Register port and its clock and reset on the east edge
set register_pins [concat clk_reg rst_reg_n reg_req reg_we reg_ack \
    [bits reg_addr 16] [bits reg_wdata 32] [bits reg_rdata 32]]
set_io_pin_constraint -pin_names $register_pins -region right:*

# Scan on the west edge, level with the slice pins that each port serves, so
# that the long runs to the eastern slices lie in the strips, where repair can
# place repeaters, and not over the slices. The slices take scan inputs at
# their south edge and give scan outputs at their north edge.
set slice_scan_inputs [concat scan_en [lrange [bits scan_in 20] 0 15]]
set north_scan_pins   [concat [lrange [bits scan_in 20] 16 19] [bits scan_out 20]]
set_io_pin_constraint -pin_names $slice_scan_inputs \
    -region left:[span $core_margin $slice_y0]
set_io_pin_constraint -pin_names $north_scan_pins \
    -region left:[span $slices_north $core_north]

place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $::env(OUT)
