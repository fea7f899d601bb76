# ============================================================================
# clock_slew.tcl : slew at every pin of the clock network
# ============================================================================

source flow/kit.tcl
source scripts/annotation.tcl
suppress_msg 1212

set corner   $::env(CORNER)
set design   $::env(DESIGN)
set limit_ps $::env(LIMIT_PS)

# A % in the SPEF's path stands for the corner (ss, tt or ff)
set spef [string map [list % [string tolower $corner]] $::env(SPEF)]
foreach file [list $::env(NETLIST) $spef $::env(SDC)] {
    if {![file exists $file]} {
        puts "clock_slew: FAIL, no file $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

foreach lib [kit_cell_libs $corner {L R SL}] {
    read_liberty $lib
}
foreach macro $::env(MACROS) {
    read_liberty [kit_macro_lib $macro]
}
foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

if {[catch {missing_parasitics} result]} {
    puts "clock_slew: FAIL, $result"
    exit 1
}
lassign $result missing partial

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The network is traced by connectivity from each clock source, not taken
# from the timer, because an ICG held open by SE at 1 passes no clock edge
# in OpenSTA and would hide its branch in shift mode. Buffers, inverters,
# gates and muxes pass the clock on, an ICG passes it from CLK to GCLK, and
# registers, latches, macros and blocks end it.
proc ends_clock {cell} {
    set master [get_property $cell ref_name]
    return [expr {[regexp {^(DFF|SDF|DHL|DLL)} $master]
                  || ![string match *_ASAP7_75t_* $master]}]
}

# A clock port's net carries the port's name in these netlists
set visited [dict create]
set sinks 0
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {$net in {"" NULL}} {
            puts "clock_slew: FAIL, no net at clock source [get_full_name $source]"
            exit 1
        }
        lappend queue $net
    }
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in {"" NULL}} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $visited $name]} {
            continue
        }
        dict set visited $name $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend queue [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
            }
        } elseif {[ends_clock $cell]} {
            incr sinks
        } else {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend queue [get_nets -quiet -of_objects $output]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every driver of the clock network must carry the layout's parasitics in
# full. Elsewhere a partly annotated net, such as a port net whose SPEF
# nodes the reader misses, is only counted.
set clock_missing {}
foreach name [concat $missing $partial] {
    if {[dict exists $visited $name]} {
        lappend clock_missing $name
    }
}
set other [expr {[llength $missing] + [llength $partial] - [llength $clock_missing]}]

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

set rows {}
set unread {}
dict for {name pin} $visited {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        lappend unread $name
        continue
    }
    lappend rows [list $name [get_property [get_cells -of_objects $pin] ref_name] $slew]
}
set rows [lsort -real -decreasing -index 2 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 2] > $limit_ps} {
        incr over
    }
}

puts "Clock slew of $design, corner $corner, [file tail $::env(SDC)], [file tail $spef]"
puts [format "%d clock pins, %d register and macro clock pins, limit %.0f ps" [llength $rows] $sinks $limit_ps]
puts [format "%-60s %-28s %s" Pin Cell "Slew (ps)"]
foreach row [lrange $rows 0 9] {
    puts [format "%-60s %-28s %8.1f" {*}$row]
}
puts "$other drivers off the clock network are without parasitics or partly without"
if {[llength $clock_missing]} {
    puts "clock_slew: FAIL, [llength $clock_missing] clock drivers without parasitics\
          ([join [lrange $clock_missing 0 4] {, }])"
    exit 1
}
if {[llength $unread]} {
    puts "clock_slew: FAIL, no slew at [llength $unread] pins [lrange $unread 0 4]"
    exit 1
}
if {$sinks == 0} {
    puts "clock_slew: FAIL, the clock reaches no register"
    exit 1
}
if {$over} {
    puts [format "clock_slew: FAIL, %d pins over %.0f ps, worst %.1f ps" $over $limit_ps [lindex $rows 0 2]]
    exit 1
}
puts [format "clock_slew: PASS, worst %.1f ps" [lindex $rows 0 2]]
