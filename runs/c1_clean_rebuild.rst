..
   ============================================================================
   c1_clean_rebuild.rst : make signoff from a clean checkout
   ============================================================================

==================================================
Runs C1 and C2: make signoff from a Clean Checkout
==================================================

Run C1 is ``make signoff NUM_THREADS=8`` in a fresh clone of commit 270412f,
under ``env -i`` with only ``PATH`` set and an empty ``HOME``, from 19:56 to
21:57 UTC. It rebuilt the slice to GDS and signed it off, and stopped in the
top's clock-tree stage. The wall time to that point was 7,233 s. Another
12-thread detailed route shared the machine for most of the run, so the
stage times below are longer than those of S4.

1 Slice
=======

The slice reached its GDS at 21:34 (97 minutes, of which 78 were detailed
routing), and its sign-off ran beside the top's stages from 21:34 to 21:57.

.. table:: Slice rebuilt against run S4 (sign-off figures, extracted)

   =============================== ============ ============
   Figure                          S4           C1
   =============================== ============ ============
   Setup slack at SS, ps           +32.9        +36.9
   Hold slack, ps                  +11.6        +10.8
   Cell area, um2                  4,072        4,066
   Wire length, um                 159,946      159,876
   Power, mW                       22.4         22.4
   Sign-off                        PASS         FAIL (electrical)
   =============================== ============ ============

The electrical check failed on data slew at SS in both modes::

    fail slew/func/SS: 2 pins over; worst u_regs._2751_/A2 0.1672 ns (at most
    0.16), u_histogram._222_/Y 0.1646 ns (at most 0.16)

The layout is not S4's. Synthesis of the same inputs gave 28,064 cells each
time, but three runs (S4, C1 and a third by hand) gave three different orders
of nets and cells, which the placer follows. Every later stage then differs,
and the slice's repair, which works 25% below the slew limit on estimated
wires, left two routed nets 7 ps and 5 ps over it. The slice has no repair
on its routed wires.

2 Top
=====

The top's stages ran from 21:34. The tree stage stopped at 21:49::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin
    'u_reg_bridge.u_rdata_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_reg_bridge._350_

The tree stage marks the whole clock network dont_touch before its repair,
the clock gates included, and on this placement ``repair_design`` had to
buffer the net to a gate's enable. The gates are now left free in the tree
stage and in the repair stages on the route; the tree's buffers and nets
stay dont_touch.

3 The recipe
============

``make signoff`` stopped with the failed sub-make, so it wrote neither the
top's sign-off, the own checks nor its wall time. It now records a level
that did not reach its GDS, runs the top's sign-off only where a GDS exists,
runs the own checks in any case, and fails at the end.

4 Run C2
========

Run C2 is the same command in a fresh clone of commit 5c61dab, from 22:17
UTC, beside the two repair rounds of run T6. Its slice reached GDS at 23:42
(85 minutes, 66 of them detailed routing) with a fourth order of the
synthesized netlist, and its sign-off failed again, on other margins::

    SIGNOFF FAIL trg_slice (not signed off): 26 passed; failed: ir, electrical
    fail slew/func/SS: 1 pins over; worst u_regs._3308_/A2 0.1601 ns (at most 0.16)
    fail drop/VSS: 0.58529 % (at most 0.5), 4.1 mV at
    clkbuf_u_histogram.u_top.u_ram.u_macro (54.54, 35.1)

Setup was +30.1 ps and hold +12.2 ps. The top's tree stage passed this time
(the clock gates free of dont_touch), and its two global-route stages
ended at 00:06. The run was stopped at 00:28, in the first pass of the
top's detailed route (40% done), since it could not reach its end before
this work landed and the machine was needed for the sign-off of run T6, so
``make signoff`` still has no wall time to the end.

The three slices built from the same files (S4, C1 and C2) passed and failed
on margins of 0.1 to 7 ps of slew and 0.1 points of drop. The slice needs
repair on its routed wires, as the top now has, and more margin in its
grid under the histogram macros' clock buffers, before a rebuild can be
expected to pass.
