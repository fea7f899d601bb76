..
   ============================================================================
   t18_top_port_reference.rst : the top with sign-off's port reference, on C11's slices
   ============================================================================

=====================================================================
Runs C12, T18 and T18e: the Top with Sign-off's Port Reference
=====================================================================

Run C11 failed the base top on one output, ``scan_out[18]``, at -6.5 ps:
the flow counted the port budgets from another register than sign-off
(C11's record, section 1). Commit 18273a7 made the flow pick sign-off's
register; this record follows that change through the top's layout and
sign-off.

- **C12** is ``make signoff NUM_THREADS=8`` from a clean clone of commit
  f374c00 (18273a7 and C11's documents), under an empty HOME and a
  minimal PATH, started at 02:49. It was stopped at 03:23, in the slice's
  detailed route, for the reason in section 1, and gave no figures.
- **T18** is the top's base flow at commit d117d2c in a copy of C11's
  build folder: C11's slice databases, views and GDS, which a clean build
  repeats to the byte (C11's record, sections 2 and 3), and the top built
  again from its synthesis by ``make signoff-top NUM_THREADS=8``. It
  started at 02:51 on the files of f374c00, at ``nice -n 19`` while C12
  ran.
  Its stages up to the detailed route were made with those files, which
  d117d2c does not change (their input stamps stayed the same); from
  the first repair round on, the folder held d117d2c. Commit 79ac90e
  differs from d117d2c only in a comment of ``flow/top_route_repair.tcl``.
- **T18e** is the top's ECO on T18, by ``make top-eco`` and ``make
  signoff-top-eco`` in the same folder, with C11's ECO slice.

1 The route repair's reading of the port budgets
================================================

The top's route repair rounds read the constraints in ``top_open.tcl``
before their SPEF. A scratch session on C11's databases, with the files
of 18273a7 and each round's input and input SPEF, reported
``scan_out[18]`` and the registers picked:

.. table:: clk_smp's port reference in the route repair sessions, on C11's inputs

   ============ ==================================== ========================================= ============
   Round input  Constraints read                     Register                                  scan_out[18]
   ============ ==================================== ========================================= ============
   round 1      before the SPEF, timed without it    ``u_cross.event_class[0]``                +240.6 ps
   round 1      before the SPEF, timed with it       ``u_cross.event_class[0]``                -44.1 ps
   round 1      again after the SPEF                 ``u_ingress.data_q[30]``                  -24.8 ps
   round 4      before the SPEF, timed with it       ``u_top_regs.stamp_high[0]``              +1.9 ps
   round 4      again after the SPEF                 ``u_top_regs.trigger_count[25]``          -4.3 ps
   ============ ==================================== ========================================= ============

C12 was stopped on this reading. The script was then read further: every
round reads the constraints again after its clock repair, which comes
after the SPEF and before its timing repair, so the repair itself already
counted from the extracted reference, as C11's record says; only the
round's input report, its clock repair (which reads no port budget) and
the clock sink stage's session were affected. C12's repair rounds would
have counted their port budgets as T18's did, so stopping it cost a
clean run; the ECO rounds, which read the constraints before any
parasitics, did repair on another reference until d117d2c.

Commit d117d2c (79ac90e) reads the constraints again right after the
SPEF in the route repair and the clock sink stage, and after the
estimated SPEF in each round of the top's ECO (``top_eco_rounds.tcl``),
whose sessions had read them before any parasitics.

2 T18: the base top
===================

The stages before the tree gave C11's databases to the byte, and the
stages from the tree to the final global route gave those of the scratch
build of 18273a7 made in the last session (``cmp`` of each database).

The route repair rounds added 46, 253, 130 and 9 cells; the clock sink
stage moved two ingress registers (``u_ingress.data_q[256]`` and
``[257]``) to a nearer leaf. The final stage's report (both corners, the
constraints read after the SPEF): setup +11.6 ps at SS
(``u_cross.u_boolean.fire[4]/D``), hold +8.1 ps at FF
(``u_record_out.arm/D``), TNS 0.

Sign-off of the base top, ``signoff run -j 12`` by ``make signoff-top``:

.. code-block:: text

   SIGNOFF FAIL saltarello_trg (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail trg_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 17.686, recorded as 107.35 (within 2.15)

Both failures come from the copied folder: the slice views rule had
streamed the slice's GDS again at T18's start (new date in its header),
while the slice's sign-off folder was C11's, which had judged the earlier
file; without a run of its own that judged the GDS, the top's power left
out the four slices (macro power 12.0 mW against 101.6 mW in C11). The
slices were then signed off again in T18's folder (``signoff run -j 4``
for each):

.. code-block:: text

   SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trg_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

and the base top was run again with ``--record`` (``-j 6``, its own
``--out``), which judges every check but ``record``:

.. code-block:: text

   SIGNOFF PASS saltarello_trg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Slack passed at every corner and mode: setup +11.6 ps at SS
(``u_cross.u_boolean.fire[4]/D``; ``scan_out[18]`` no longer among the
misses), hold +3.8 ps at FF with 5 ps (``trg_arm`` to
``u_record_out.arm/D``).

.. table:: Sign-off figures of the base top, runs C10, C11 and T18

   ============================================ ============ ============ ============
   Figure                                       C10          C11          T18
   ============================================ ============ ============ ============
   Setup WNS at SS (ps)                         +10.4        -6.5         +11.6
   Hold WNS at FF, 5 ps (ps)                    +14.3        +11.7        +3.8
   Cells placed                                 20,720       20,589       20,639
   Cell area (um2)                              2,707.4      2,694.9      2,700.6
   Power (mW)                                   107.35       107.25       107.29
   Static drop (%)                              1.42         1.42         1.41
   Port skew (ps)                               33.8         43.5         43.8
   ============================================ ============ ============ ============

The hold margin at FF fell from +11.7 to +3.8 ps on the trigger inputs.
The flow read the same path at +8.1 ps: since 18273a7 a session of both
corners counts both bounds of a port from the register nearest the slow
corner's mean (OpenSTA holds one reference pin per port and clock edge),
while sign-off's FF session counts the hold bound from the register
nearest the FF mean, which on T18's layout arrives earlier: by 4.3 ps at
FF from the two readings of the path, and by up to 4.85 ps over the
three corners in the probe of section 5. The flow's hold reading of
input ports is that much better than sign-off's.

The own checks of the base revision (``make own-signoff`` in T18's
folder) passed: flat timing setup +11.6 ps at SS and hold +3.8 ps at FF
in both modes, clock slew (worst 77.3 ps in the top and 64.5 ps in the slice at SS, against 80 ps), hold buffers 7.37% of the
top's cell area, scan shift at both levels, X-propagation and the
floorplan targets.

Two of T18's repair rounds were run once more, side by side, each in a
scratch copy of T18's clone and build folder with that stage's outputs
removed, by ``make`` of that stage's database alone from T18's input (12
threads, as ``make`` sets them), and the two databases compared, also
written as DEF:

.. table:: T18's repair rounds rebuilt from T18's inputs

   ========================================== ======== ========
   Stage                                      DEF      Database
   ========================================== ======== ========
   ``saltarello_trg`` repair round 2          same     same
   ``saltarello_trg`` repair round 4          same     same
   ========================================== ======== ========

With C11's repeats of round 1 and of every other stage, round 3 is the
only stage of the top's flow that has not been repeated; the sign-off
runs and the own checks were not repeated either.

The routed base top of T18, drawn by ``flow/top_image.tcl`` from its
final database in the flow's own stage:

.. image:: pictures/saltarello_trg_t18_routed.png

3 T18e: the top's ECO
=====================

``make top-eco`` ran the top's ECO on T18's final database with C11's ECO
slice views, in its five sessions; ``make signoff-top-eco`` then judged
it (``signoff run -j 12``), after the slices had been judged again:

.. code-block:: text

   SIGNOFF FAIL saltarello_trg_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults
   FAIL  record       18 of 19 items passed, 0 s
           fail eco_changed_pct: 2.7811, recorded as 2.3359 (within 0.0467)

Every check passed but that figure of ``record``, which compares the
share of changed cells with C10e's: a new base layout gives the ECO other
cells to change. The ECO stage's report (``7_eco.rpt``; timing with the
production flow SDC, both modes' scan enable free):

.. code-block:: text

   Figure                                   Before   Repaired     Routed
   ---------------------------------------------------------------------
   Hold WNS at FF, 10 ps (ps)                  3.1        5.7        5.0
   Hold WNS at TT, 10 ps (ps)                 12.1       11.3       12.3
   Hold WNS at SS, 10 ps (ps)                 27.3       22.6       24.7
   Setup WNS at SS (ps)                       11.6       12.3       10.3
   Worst data slew (ps)                      140.0      114.6      119.6
   Data nets over 120 ps                        83          0          0
   Standard cells                            20633      21072      21081
   Hold buffers, % of cell area               7.37       7.24       7.24
   Added                                       448
   Resized                                      97
   Changed, % of standard cells               2.64

.. table:: Sign-off figures of the top's ECO revision, runs C10e, C11e and T18e

   ============================================ ============ ============ ============
   Figure                                       C10e         C11e         T18e
   ============================================ ============ ============ ============
   Setup WNS at SS (ps)                         +9.0         +8.4         +10.3
   Hold WNS at FF, 10 ps (ps)                   +5.7         +3.1         +5.0
   Worst data slew (ps)                         117.5        112.5        119.6
   Cells changed (% of the sign-off's count)    2.34         2.55         2.78
   Cell area (um2)                              2,757        2,748        2,752.7
   ============================================ ============ ============ ============

Sign-off counts 448 added, 97 resized and 29 moved cells (574 of 20,633,
2.78%), against the 3% goal, which passed. The stage's report counts
no moved cell; which 29 cells sign-off counts as moved was not read. The
worst data slew, 119.6 ps in the stage's routed reading, is 0.4 ps under
the production limit of 120 ps; sign-off's electrical check passed.

The own checks of the ECO revision (``make own-signoff-eco`` in T18's
folder) passed: flat timing with the production figures (setup +10.3 ps
at SS, hold +5.0 ps at FF with 10 ps, both modes), clock slew (77.3 ps
in the top, 64.5 ps in the slice at SS), hold buffers 7.24% of the top's
cell area and 3.91% of the slice's, scan shift at both levels, and the
macros in place (2 in the slice, 6 in the top).

4 Recorded figures
==================

The base top's ``--record`` run (``-j 6``, its own ``--out``) and the
ECO revision's (``-j 6``, its own ``--out``, after ``make
signoff-top-eco`` had judged it) wrote the top's rows of
``runs/signoff.csv`` in T18's folder; they replace C10's and C10e's.
The slice rows stay C11's, which T18's slices repeat (the slices passed
``record`` against them in T18's folder).

.. code-block:: text

   SIGNOFF PASS saltarello_trg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS saltarello_trg_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The changed rows of the base top: cell area 2,707.43 to 2,700.6 um2,
hold slack 0.014293 to 0.003805 ns, power 107.354 to 107.291 mW, setup
slack 0.010352 to 0.011584 ns, wire length 218,698 to 218,063 um.
Those of the ECO revision: cell area 2,757.49 to 2,752.69 um2, changed
cells 2.33591 to 2.78114%, hold slack 0.005683 to 0.004998 ns, power
107.411 to 107.349 mW, setup slack 0.008989 to 0.01025 ns, wire length
221,306 to 220,977 um.

5 Not run, and what is left
===========================

- T18 is not a ``make signoff`` run. Its top stages to the detailed
  route ran on the files of f374c00, the later ones on d117d2c; its
  slices are C11's databases, whose GDS the copied folder streamed again,
  so the slices were judged again there. The next ``make signoff`` from a
  clean checkout of the commit that records this has to repeat C11's
  slices and T18's and T18e's tops for ``record`` to pass at every
  level; that run, the release on it and the hand-off views of T18 and
  T18e were not made.
- C12 was stopped on a misreading (section 1); it gave no figures.
- The flow's hold reading of the top's input ports is up to 4.9 ps
  better than sign-off's at the fast corners: a session of several
  corners counts both bounds of a port from the slow corner's register.
  T18's base top holds +3.8 ps at FF with 5 ps on ``trg_arm`` and
  ``trg_holdoff``, where its flow read +8.1 ps. A bound that moves each
  port's hold delay by the arrival of the register that sign-off picks at
  each corner (the most negative shift over the corners) was tried in a
  scratch copy of the flow SDC on T18's final database in an ECO session:
  ``clk_smp`` inputs moved by -4.85 ps, outputs and ``clk_reg`` by 0, and
  ``u_record_out.arm/D`` read -1.7 ps at FF with 10 ps where the ECO's
  session read +3.1 ps. It is not in the flow, since it would change the
  ECO's layout from the one recorded here; without it, the ECO
  revision's worst hold at FF with 10 ps is +5.0 ps at sign-off.
- The top ECO's worst data slew, 119.6 ps in its routed reading, is
  0.4 ps under the production limit.
