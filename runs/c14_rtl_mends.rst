..
   ============================================================================
   c14_rtl_mends.rst : three RTL mends, their tests, and the layout run C14
   ============================================================================

==================================================
Run C14: Three RTL Mends and the Layout of the Top
==================================================

Commit 25fef0b mends three defects of the top level's RTL. Each has a
test that fails on the RTL before the mend (commit c1ec045) and passes
on the mended RTL. Run C14 lays out the mended RTL with ``make signoff``
of both revisions; the slices' RTL and flow did not change, and the top
needed a change to its global routes before it could pass its first
route.

1 Mends and their tests
=======================

A Boolean activity window was cut short when a later violation of the
same channel came under a shorter TRG_ACTIVE (Saltarello-TRG
Specification, section 5.1). The reach carried into the next cycle is now
the later of the running one and the new window's end. One trigger
decision could take ENABLE and MODE from two values of TRG_CTRL, since the
decision register took MODE and the acceptance applied ENABLE a cycle
later. ENABLE now gates the decision register beside MODE. The register
front end decided from the sample and register resets straight from their
synchronizers, which the resets clear asynchronously, so the registers of
one decision could take different values of it. The register side now
decides from the registered copies alone, and only ``reg_ack`` is masked
at once (Specification, sections 3.1, 3.3 and 3.4; Interface, section
2.2).

The tests, run on both RTL versions:

.. table:: Tests of the three mends

   ============================== ================================================ ============================
   Test                           Before the mend (c1ec045)                        Mended (25fef0b on)
   ============================== ================================================ ============================
   bench run ``trigger``          BENCH FAIL, 1 expected record not seen           BENCH PASS, 393 records
   bench run ``records``          BENCH FAIL, a MODE 0 record on a write 0 to 3,   BENCH PASS, 1,679 records
                                  a MODE 1 record on a write 2 to 1
   ``make own-reset-split``       FAIL, 5,632 of 9,216 trials                      PASS, 384 of 384 trials
   ============================== ================================================ ============================

The sign-off bench check passed 16 of 16 items on the mended RTL, every
one of the twelve runs with BENCH PASS, once the register port monitor
followed the sample reset's new rule (commit 3b6fe7c). Before that, the
run ``reset_xfer`` failed on the mended RTL with "reg_ack rose in sample
reset", because the front end now completes an access that the sample
side had finished before the reset at the first ``clk_reg`` edge of the
reset. ``make ci`` passed on clean clones at 3b6fe7c (11 targets, 325 s;
the top's mutants 29 of 30 and 20 of 20) and at the tree of 8a13bf7 (318
s; 28 of 30 and 20 of 20, the survivors a stuck-at in ``trg_sequence.sv``
line 146 and an inverted scan enable on a slice clock gate, as in release
1.2's record). The bench, the reset split check and the unit simulation of
the Boolean case give the same results on both forms of the Boolean
mend.

2 Layout run C14
================

Run C14 is ``make signoff NUM_THREADS=8 ECO_THREADS=4
SIGNOFF_FLAGS=--record`` in a clone of the repository under an empty HOME
and the PATH ``/usr/local/bin:/usr/bin:/bin``. Its build folder began
empty; the slice's base stages were built there first from the same
inputs (their stamps did not change at any later commit). The clone was
moved forward to each commit below and ``make signoff`` started again; a
stage was redone only where its inputs' content had changed. Trials C and
E ran the top's stages by ``make`` in copies of that build folder.

.. table:: Attempts and trials of run C14

   ======= ======== =========================================================
   Attempt Commit   End
   ======= ======== =========================================================
   a       25fef0b  slice sign-off FAIL on the bench (``reset_xfer``, the
                    monitor's old rule); clone moved to 3b6fe7c in the
                    slice ECO; top's first route stopped on 6 overflowed
                    edges (GRT-0116)
   b       399bf10  first route with overflow allowed; its slew repair ran
                    the router's rounds after every repeater, stopped after
                    25 minutes in its first pass
   c       ab63aea  M3 and M5 derated 20%; stopped in the placement stages
                    once a trial route of the same placement left 8 edges
                    over
   d       ed3b5be  placer's routability pass on the routes' derate; first
                    route stopped on 7 overflowed edges
   e       4fca542  overflow allowed in the slices' pin rows (7 edges); the
                    repair's rounds ran on with the congestion iterations
                    at 0, stopped after 8 minutes
   f       d456762  first route's repair on the placement estimate; final
                    global route with 3 edges over, setup -1,119.5 ps and
                    hold -420.8 ps on its parasitics; stopped in the
                    detailed route
   A, B    d456762  placement density 0.50 and 0.55: detailed placement
                    failed (DPL-0036), and 1 edge over with 400,194 um and
                    -1,591.5 ps on the first route
   C       8a13bf7  release 1.2's flow, the plain compare of the Boolean
                    mend: both global routes without overflow
   E       c1ec045  release 1.2's RTL and flow, as a control in the same
                    folder: both global routes without overflow
   ======= ======== =========================================================

The slice passed sign-off in attempts d and e (``SIGNOFF PASS
trg_slice``, 27 passed; ``record`` is not applicable to a run with
``--record``), with its figures equal to those recorded, so
``runs/signoff.csv`` did not change.

3 The top's global routes
=========================

With the Boolean mend of 25fef0b, every route of the top ended with its
last overflowed edges in the gcell row under the slices' north edge. The
slices' abstract covers M1 to M6 over the whole slice, so that row has no
horizontal track and about one vertical exit a pin, and the north pins
stand one every 0.34 um on M5. Without congestion iterations the same
route had 1,469 overflowed edges, nearly all in the strip above slices 1
and 2 (the trigger unit, the slice ports and the ``cfg`` bus). The
iterations clear the strip by detours and leave the rest in the pin row,
and where the flow let that route stand the detours cost over a
nanosecond of setup. The mend's first form compared the slot's position
against the carried end less the span, with a 21-bit subtract, a zero
test and a 7-bit compare for each channel, so that the compare waited on
no adder. Commit 8a13bf7 writes it as a plain compare of the two ends
after the adder, which gives the same reach for every operand.

.. table:: The top's global routes, by trial (timing at SS and FF on each route's parasitics)

   ====================================== ======== =========== ========= =========
   Trial                                  Route    Wire, um    Setup, ps Hold, ps
   ====================================== ======== =========== ========= =========
   f: 25fef0b's mend, overflow allowed    first    330,110     -863.6    -270.9
   f                                      final    n/a         -1,119.5  -420.8
   B: as f, density 0.55                  first    400,194     -1,591.5  -724.9
   C: 8a13bf7, release 1.2's flow         first    252,916     -67.3     -50.2
   C                                      final    253,235     -15.1     -51.9
   E: release 1.2's RTL and flow          first    256,204     -17.3     -30.0
   E                                      final    255,695     -36.0     -15.2
   ====================================== ======== =========== ========= =========

.. table:: Overflowed edges left by the first route of 25fef0b's mend, by trial

   ================================================ ========= ============
   Trial                                            Placement Overflow
   ================================================ ========= ============
   flow at 3b6fe7c                                  a         6
   M3 and M5 derated 20% (trial, no clock nets)     a         8
   no congestion iterations (trial)                 a         1,469
   placer's routability pass on the routes' derate  d         7
   grid origin half a gcell up (trial, cut short)   d         not ended
   M5 not derated (trial)                           d         3
   M3 and M5 not derated (trial)                    d         2
   5 congestion iterations (trial)                  d         636
   ================================================ ========= ============

The flow changes of attempts b to f and trials A and B are taken back
(commit 2225cc7), so the top's flow is release 1.2's. The check of
attempt e (``flow/top_overflow.tcl`` at 4fca542, which passed a route
whose overflow lay in the slices' pin rows alone and failed the report of
1,469 edges) left the tree with them.

4 Progress and what is left
===========================

Trial C, the top of commit 8a13bf7, was taken on from its final global
route by ``make build/saltarello_trg/6_final.odb NUM_THREADS=8`` in its
folder. Its detailed route ended with 0 violations in 1,260.6 s. The first
repair round's input report, on the extracted wires, gives the figures
below, which the four repair rounds work on; the round was still running
when this record was written, and the run ends with the session.

.. table:: Trial C after its detailed route (report ``5_4_route_repair.input.summary``)

   ========================================== =========== ==============================================================
   Figure                                     Value       Path
   ========================================== =========== ==============================================================
   Setup WNS at SS, ``clk_smp``               -49.5 ps    ``u_cross.event_valid[29]`` to ``u_cross.u_boolean.fire[15]``
   Hold WNS at FF, ``clk_smp``                -17.6 ps    into ``u_cross.position[3][42]`` (scan input)
   Setup WNS at SS, final global route        -15.1 ps    ``u_cross.u_boolean.window_span[5]`` to ``reach[2][6]``
   ========================================== =========== ==============================================================

On the final global route the worst setup path is the reach that the
Boolean mend compares, from ``window_span`` through the adder and the
compare. Whether the repair rounds, the ECO and sign-off bring both
revisions to zero or better is not known. Not run for the mended RTL: the
top's repair rounds to the end, its final stage, sign-off, the top's ECO
and its sign-off, the own checks of both revisions, the hand-off views and
a ``make signoff`` from a clean clone. The slice's ECO and its sign-off
were started again at commit 93fb82c beside trial C and end with the
session too.

Weaknesses found while the tests were written:

- The register port monitor takes an access as completed before a sample
  reset when its request was raised before the fall and held at least the
  quickest undisturbed access of the run. A false acknowledge of a write
  held that long passes it, and only the read cases catch such a fault.
  The second-edge case of the rule never occurs at zero delay.
- The reset split check gives the 32 read data bits one view, tries one
  clock phase and assertion alone, runs on generic gates with a latch
  model of its own for the clock gate, and ties ``cfg_ack`` low, so slice
  accesses are not exercised.
- The reference model never clears the pending A condition while MODE is
  0 (Specification, section 5.1), and it applies the present TRG_HOLDOFF
  where the block takes the value at acceptance. No case exercises either.
- The bench holds at most twelve runs, so the two new cases are sections
  of ``trigger`` and ``records``.

