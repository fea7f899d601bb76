# ============================================================================
# top_scan.tcl : scan flip-flops of the top level
# ============================================================================

# The slice flow's swap script opens its stage with the slice's views only,
# in which the slices have no timing. Its body therefore runs here, after the
# top's own views are open.
source flow/top_open.tcl

set swap_file [open flow/scan_swap.tcl]
set swap_body [read $swap_file]
close $swap_file
if {![regsub -line {^source flow/open.tcl$} $swap_body {} swap_body]} {
    error "flow/scan_swap.tcl no longer opens its stage with flow/open.tcl"
}
eval $swap_body
