..
   ============================================================================
   t1_top_placement.rst : top placement and clock tree
   ============================================================================

==================================================
Runs T1 to T3: Top Placement, Clock Tree and Route
==================================================

Run T1 placed the top on views of the placed slice (64.53 x 129.06 um), in a
die of 329.184 x 162.270 um with channels of 10.206 um. Early sign-off passed
(lock, placement, sdc, constrained, exceptions). Setup at SS failed only on
the slice chains' outputs::

   scan_out[13] (output)                 838.36 1145.07 -306.71 (VIOLATED)

The slice views then still passed ``scan_in`` straight to ``scan_out``. With the
slice's scan outputs tied low in the RTL and driven by its stitched chains,
those paths became flop-to-port paths inside the slice.

Run T2 used the views of the routed slice (66.42 x 132.84 um, SS insertion
240 to 249 ps), so the die grew to 336.096 x 166.050 um. A trial global
route overflowed where cells left in the channels pulled wires across the
slices, where only M7 is free and it runs north to south. The channel rows
and their taps are now removed, and global route finished with no overflow.

.. table:: T2 by stage

   ============================== ============== ============ ==========================
   Stage                          Setup WNS, ps  Hold WNS, ps Note
   ============================== ============== ============ ==========================
   Detailed placement (ideal)     +2.7           +22.2        18,103 cells, 0.3% SLVT
   Clock tree, after repair       -55.2          -68.3 (SS)   skew 427 ps at own flops
   Global route, before repair    -136           -110         0 overflow, 267,000 um
   ============================== ============== ============ ==========================

The repair after global route stopped in the router twice (GRT-0228, then
GRT-0229 with an edge usage of 65535), so detailed route, GDS and the top's
sign-off did not run. The clock tree is the main open cause: the delay
buffers that balance the top's registers to the slices' insertion landed on
the ungated branch only, so the top's registers spread from 296 to 723 ps,
and the slices' clock pins saw 256 ps of slew against 80 ps. Each clock-gate
subtree needs balancing at its own root before the next route.

Run T3 dropped the repair from the global-route stage, which then finished
with no overflow on M1 to M7 (268,855 um of wire, 8 minutes), at SS setup
-167.3 ps and hold -133.1 ps on global-route parasitics. Detailed route ran
two passes (7,547 then 1,158 violations, 37 minutes at 6 threads on a shared
machine) and was stopped in its third pass (889 violations at 60%) for want
of time. No top GDS exists yet. The next attempt needs about 1 h 45 min after
global route, with the clock tree balanced first.
