# ============================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ============================================================================

source flow/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_replace fails on ASAP7, and odb swaps only masters of equal pin
# counts, so each DFFHQNx<n> is replaced by a new SDFHx<n> of its flavour
# under the same name. Both have the same D path and only a QN output, so
# the netlist keeps its polarity. SE joins the scan enable, and SI stays
# open until the chains are stitched after placement.
set enable [[$block findBTerm $scan_enable] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_$flavour] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
        lappend plain [$inst getName]
    }
}

# Flip-flops that stay out of the chains must be listed as exempt
set unlisted {}
foreach name $plain {
    set exempt 0
    foreach pattern $scan_exempt {
        if {[string match $pattern $name]} {
            set exempt 1
        }
    }
    if {!$exempt} {
        lappend unlisted $name
    }
}
puts "scan: $swapped flip-flops swapped, [llength $plain] left plain"
if {[llength $unlisted]} {
    error "flip-flops without a scan twin: [lrange $unlisted 0 19]"
}

check_constraints
write_db $::env(OUT)
