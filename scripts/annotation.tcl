# ============================================================================
# annotation.tcl : drivers that the SPEF leaves without parasitics
# ============================================================================

# Returns the unannotated and partly annotated drivers that have loads. A
# driver with no load, such as a dummy clock load's output, has no wire to
# extract and is left out.
proc missing_parasitics {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    set partial {}
    set list ""
    set headers 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set list missing
            incr headers
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set list partial
            incr headers
        } elseif {[string trim $line] ne ""} {
            if {$list eq ""} {
                error "unparsed annotation report line '$line'"
            }
            # The netlist gives an open output no pin, only its cell
            set name [string trim $line]
            set pin [get_pins -quiet $name]
            set cell [get_cells -quiet [file dirname $name]]
            if {($pin eq "" && $cell ne "" && [file dirname $name] ne ".")
                || ($pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL})} {
                continue
            }

            # An input port that nothing reads
            if {$pin eq "" && [get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
                if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] == 0} {
                    continue
                }
            }
            lappend $list $name
        }
    }
    if {$headers != 2} {
        error "unreadable annotation report: $text"
    }
    return [list $missing $partial]
}
