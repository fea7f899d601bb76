..
   ============================================================================
   s1_slice_synthesis.rst : first synthesis of the slice
   ============================================================================

==========================================
Run S1: First Synthesis of the Slice
==========================================

The slice was synthesized with ``flow/synth.tcl`` (Kogge-Stone carry map, no
FAx1/HAxp5 adder map, ``synth -noabc``, one ABC pass) in five variants that
differ only in the libraries offered to ABC and the ABC script. Slack is the
worst register-to-register setup slack at SS from netlist-only timing (no
wires, ideal clock, flow SDC). The RTL was still changing, so the variants
ran on snapshots of 3,102 to 3,366 flip-flops.

.. table:: Synthesis variants (build/trg_slice/reports/synth_variants.rpt)

   ======= ================ ================= ======== ========= ====== ====== ======= =========
   Variant ABC libraries    ABC script        Cells    Area um2  LVT %  RVT %  SLVT %  Slack ps
   ======= ================ ================= ======== ========= ====== ====== ======= =========
   LRSL    L R SL           flow/abc_speed    27,603   3,422.8   17.0   51.1   31.9    +308.9
   LR      L R              flow/abc_speed    26,384   3,283.0   41.4   58.6   0.0     +229.0
   L       L                flow/abc_speed    26,440   3,278.4   99.6   0.4    0.0     +257.3
   LSL     L SL             flow/abc_speed    26,320   3,277.5   75.2   0.4    24.5    +349.5
   Lmap    L                strash/dch/map    34,574   3,943.4   99.7   0.3    0.0     +211.3
   ======= ================ ================= ======== ========= ====== ====== ======= =========

With all three flavours offered, 31.9% of the cells came out SLVT, over the
28% limit. LVT alone meets the clock with 257 ps to spare before placement
and leaves the SLVT allowance to timing repair, so the flow maps to LVT. The
plain ABC script gave 31% more cells and less slack.

The slice synthesized from the committed RTL has 28,066 cells, of which
3,021 are flip-flops and 3,632 are INVx1. The kit's DFFHQN flop has only an
inverted output, so most flops carry an inverter, which accounts for more
than half of the excess over the planned 24,000 cells. ``EDGE_SLOTS`` stays at
8, the only value from 6 to 10 that covers 8 edges per cycle.
