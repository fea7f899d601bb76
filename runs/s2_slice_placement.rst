..
   ============================================================================
   s2_slice_placement.rst : first placement of the slice
   ============================================================================

==========================================
Run S2: First Placement of the Slice
==========================================

The first placement (``make slice-place``, 4 threads) gave a 2:1 die of
65.61 x 131.22 um at 52.1% utilization with 28,265 cells, 1,366 taps and end
caps and the two histogram macros, one at each side edge. Timing at SS with
ideal clocks and estimated wires failed only on the scan ports::

   scan_in[3] (input port clocked by clk_smp)
   scan_out[3] (output port clocked by clk_smp)
   -119.3   slack (VIOLATED)

The cause was the RTL's placeholder ``assign scan_out = scan_in``, a
combinational path from port to port that no stage of the pipeline owns. The
RTL now ties ``scan_out`` low until the chains are stitched, and the stitch
stage drives the ports from the last flop of each chain. The next worst path,
-12.1 ps, ran into two ``wmask_in`` pins of the west histogram macro, which
``repair_design`` fed through a chain of about 17 buffers. The clock tree
stage's repair closed it (run S3).

.. table:: Before and after

   ================================= ============ ===========================
   Figure                            S2           After the scan port fix
   ================================= ============ ===========================
   Setup WNS at placement, ps        -117.6       -21.1 (after stitching)
   Setup TNS at placement, ps        -486.6       n/a
   Pairing carry slack, ps           +261.6       n/a
   Histogram forward slack, ps       +371.2       n/a
   ================================= ============ ===========================

Timing-driven global placement took 240 s against 35 s for the same slack
after repair, so it is off.
