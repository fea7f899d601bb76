..
   ============================================================================
   c13_clean_signoff.rst : make signoff in which every level passes, and release 1.2
   ============================================================================

==============================================================
Run C13: Clean Sign-off of Both Revisions, Every Level Passing
==============================================================

Run C13 is one ``make signoff NUM_THREADS=8`` (both revisions,
ECO_THREADS=4) from a clean clone of commit bdd6e60, under an empty HOME
and the PATH ``/usr/local/bin:/usr/bin:/bin``. It started at 07:54:31.
Beside it, in the same folder and at ``nice -n 10``, a script started
``signoff run --release`` at each level once ``make signoff`` had written
that level's verdict, each with its own ``--out`` (section 3), and ``make
handoff`` of both revisions once the top's ECO had been judged (section
4). Nothing else touched the clone. It ended at 13:04 after 18,581 s (5 h
10 min), with these status lines:

.. code-block:: text

   trg_slice sign-off PASS: SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   trg_slice_eco sign-off PASS: SIGNOFF PASS trg_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   saltarello_trg sign-off PASS: SIGNOFF PASS saltarello_trg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   saltarello_trg_eco sign-off PASS: SIGNOFF PASS saltarello_trg_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks PASS
   own ECO checks PASS
   make signoff: wall time 18581 s at NUM_THREADS=8 and ECO_THREADS=4

Every level of both revisions passed every applicable check, ``record``
included, which compares each run's figures with those committed in
``runs/signoff.csv`` (the slices' rows from C11, the top's from T18 and
T18e). Every own check of both revisions passed.

1 Results
=========

The figures lines of the four sign-off runs in ``make signoff``, against
the recorded ones:

.. table:: Sign-off figures of C13 against the recorded runs

   ============================================ ============ ============
   Figure                                       Recorded     C13
   ============================================ ============ ============
   Slice setup WNS at SS (ps)                   +31.5 (C11)  +31.5
   Slice hold WNS at FF, 5 ps (ps)              +11.9 (C11)  +11.9
   Slice cell area (um2)                        4,081.7      4,081.7
   Slice power (mW)                             22.40        22.40
   Slice ECO setup WNS at SS (ps)               +31.3 (C11)  +31.3
   Slice ECO hold WNS at FF, 10 ps (ps)         +5.8 (C11)   +5.8
   Slice ECO cells changed (% of the sign-off)  1.9362       1.9362
   Top setup WNS at SS (ps)                     +11.6 (T18)  +11.6
   Top hold WNS at FF, 5 ps (ps)                +3.8 (T18)   +3.8
   Top cell area (um2)                          2,700.6      2,700.6
   Top power (mW)                               107.29       107.29
   Top ECO setup WNS at SS (ps)                 +10.3 (T18e) +10.3
   Top ECO hold WNS at FF, 10 ps (ps)           +5.0 (T18e)  +5.0
   Top ECO cell area (um2)                      2,752.7      2,752.7
   Top ECO cells changed (% of the sign-off)    2.7811       2.7811
   ============================================ ============ ============

The ECO stages' own reports (``7_eco.rpt`` of each level, timing with
the production flow constraints, the routed column extracted):

.. table:: Production ECO of C13, before and after, by level

   ========================================== ============ ============ ============ ============
   Figure                                     Slice before Slice after  Top before   Top after
   ========================================== ============ ============ ============ ============
   Hold WNS at FF, 10 ps (ps)                 -45.2        +5.8         +3.1         +5.0
   Hold WNS at TT, 10 ps (ps)                 -32.9        +15.4        +12.1        +12.3
   Hold WNS at SS, 10 ps (ps)                 -12.1        +26.2        +27.3        +24.7
   Setup WNS at SS (ps)                       +31.5        +31.3        +11.6        +10.3
   Worst data slew (ps)                       132.4        112.5        140.0        119.6
   Data nets over 120 ps                      7            0            83           0
   Cells added                                n/a          604          n/a          448
   Cells resized                              n/a          10           n/a          97
   Cells moved                                n/a          0            n/a          0
   Cells changed, % of the stage's count      n/a          1.92         n/a          2.64
   Hold buffers, % of cell area               3.19         3.91         7.37         7.24
   ========================================== ============ ============ ============ ============

The sign-off's ``frozen`` check counts the changed cells against the base
layout's standard cells (1.9362% and 2.7811%, against the goal of 3%);
the stage counts against its own input, which holds other cells (fill
and taps are left out of both).

The own checks of both revisions (``build/own`` and ``build/own_eco``
in C13's folder), at SS, TT and FF in both modes:

.. table:: Own checks of C13

   ============================================ ============ ============
   Figure                                       Base         Production
   ============================================ ============ ============
   Flat setup WNS at SS, func (ps)              +11.6        +10.3
   Flat hold WNS at FF (ps; 5 and 10 ps)        +3.8         +5.0
   Flat hold WNS at TT (ps)                     +15.7        +12.3
   Worst clock slew, top, at SS (ps)            77.3         77.3
   Worst clock slew, slice, at SS (ps)          64.5         64.5
   Hold buffers, slice (% of cell area)         3.19         3.91
   Hold buffers, top (% of cell area)           7.37         7.24
   Standard cells, slice                        31,968       32,572
   Standard cells, top                          20,633       21,081
   Macros in place against the base layout      n/a          2 and 6
   ============================================ ============ ============

Scan shift of both levels, X-propagation (base), the latency of 13
cycles, the SLVT shares, the slice's outline and utilization, the pins'
sides, the sample bus order and the slice channels (10.04 um) passed in
both revisions.

2 Repeat
========

``scripts/compare_builds.sh`` compared C13's build folder with T18's, a
copy of C11's folder whose top was rebuilt with the flow of commit
d117d2c, whose top files equal those of C13's commit, and whose ECO
stages T18e ran there. Its last line and the files that differ:

.. code-block:: text

   differs  trg_slice/5_1_global_route.odb (database)
   differs  trg_slice/5_2_fill.odb (database)
   differs  trg_slice/5_3_detail_route.odb (database)
   differs  trg_slice/6_final.odb (database)
   differs  trg_slice/7_eco.groute.odb (database)
   differs  trg_slice/7_eco.odb (database)
   differs  trg_slice/7_eco.routed.odb (database)
   compare_builds: PASS, 27 files equal

The 27 files compared, all equal: both levels' synthesized netlists; the
slice's final and ECO DEF, SPEF and netlist and its LEF and Liberty
views of both revisions; the top's SPEF at the input of each repair
round and of the clock sink stage; and the top's final and ECO DEF, SPEF
and netlist.

C13's slice gave C11's layout files to the byte, and its top T18's, the
repair round 3 included, which had not been repeated before. The ECO
stages gave their earlier layouts too: the top ECO's DEF, netlist and
stage report equal T18e's, and the slice ECO's report equals C11's. The
databases that differ are the slice's from its global route on, whose
router pin access lists come out in another order (``runs/c11_clean_signoff.rst``,
section 3); the files written from them do not differ.

3 Release runs
==============

``signoff run -j 4 --release --out build/signoff_rel/LEVEL`` (``-j 6``
for the top's ECO) ran in C13's folder at commit bdd6e60, each level
after ``make signoff`` had judged it and after the release run before it
had ended, so that no top's run ran beside a run of its slices:

.. code-block:: text

   SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   SIGNOFF PASS trg_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   SIGNOFF PASS saltarello_trg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   SIGNOFF PASS saltarello_trg_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults


They ran from 09:05 to 12:40, beside the build of the later levels,
each at ``nice -n 10``. Each level passed every applicable check with
``--release``; the top's base run took 42 minutes and its ECO's 30.

4 Hand-off views
================

``make handoff`` (base revision) and ``make handoff
HANDOFF_REVISION=eco`` ran in C13's folder at commit bdd6e60 from 12:09,
each followed by ``make handoff-check``:

.. code-block:: text

   handoff: base revision complete in build/handoff, wall time 229 s
   check_handoff: PASS, 50 items in build/handoff
   handoff: eco revision complete in build/handoff/eco, wall time 262 s
   check_handoff: PASS, 50 items in build/handoff/eco

The reference arrivals and mean clock arrivals that the integration
notes give are read from these folders and from ``make own-signoff``'s
``clock_reference.txt``.

The routed top of the production revision, drawn by
``flow/top_image.tcl`` from C13's ``7_eco.odb``:

.. image:: pictures/saltarello_trg_c13_eco_routed.png

5 Not run, and what is left
===========================

- The sign-off's DRC ran the deck on 116 of the top's 578 windows and
  on 36 of the slice's 98, as the command does at this size (its note:
  ``--seed`` draws others); the other windows were not checked.
- The flow's hold reading of the top's input ports is up to 4.9 ps
  better than sign-off's (``runs/t18_top_port_reference.rst``): a session
  of several corners counts both bounds of a port from the slow corner's
  register. Sign-off passed with +3.8 ps at FF in the base revision
  and +5.0 ps with 10 ps in the ECO; the flow was not changed.
- The top ECO's worst data slew read by its stage is 0.4 ps under the
  120 ps limit; sign-off's ``electrical`` check passed.
- C13 was run once. Its layouts equal C11's and T18's, built by earlier
  runs of the same stages, so each stage has now given its layout at
  least twice; its sign-off runs and own checks gave the figures of the
  runs before them.
- The release rests on the kit's fake SRAM models, whose timing views
  are typical only, so paths through the macros are estimates (the
  sign-off's own note), and on static drop with ideal supplies at the
  feed points.
- The top's ``mutants`` check passes with two survivors, which its notes
  name: a stuck-at in ``rtl/trg_sequence.sv`` line 146 and an inverted
  scan enable on a slice's clock gate. No test was added for them in
  this run.
