..
   ============================================================================
   c9_clean_signoff.rst : make signoff from a clean clone, both revisions
   ============================================================================

==================================================
Runs C9 and C9e: Clean Sign-off of Both Revisions
==================================================

Run C9 is one ``make signoff NUM_THREADS=8`` (both revisions, ECO_THREADS=4)
from a clean clone of commit 56d7be5 under an empty HOME and a minimal
PATH. It ran beside runs E6 to E12 (``e6_top_eco_rounds.rst``, 4 threads
each). At 11:35, while the base top was in its fourth repair round, the
clone was fast-forwarded to commit 83f19dc. The commits between change
only files that the top's ECO stage reads (``flow/top_eco.tcl``,
``flow/top_eco_rounds.tcl``, ``flow/top_eco_procs.tcl``, ``flow/top_eco.mk``
and ``flow/saltarello_trg_eco.cfg.tcl``), which its content stamp names;
every stage before it and every other stage read files of the same content
at both commits, and the stamps rebuild nothing by date. The run ended
after 12,127 s (3 h 22 min) with these status lines:

.. code-block:: text

   trg_slice sign-off PASS: SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   trg_slice_eco sign-off PASS: SIGNOFF PASS trg_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   saltarello_trg sign-off PASS: SIGNOFF PASS saltarello_trg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   build FAIL: the top did not reach its ECO GDS
   saltarello_trg_eco sign-off FAIL: not run, no GDS
   own checks PASS
   own ECO checks FAIL
   make signoff: wall time 12127 s at NUM_THREADS=8 and ECO_THREADS=4

The ``lock`` check is not applicable in such a clone, which has no lock
beside it to compare, as in every clean run.

1 Base revision: signed off
===========================

Both levels repeat runs C8 and C8t to the figure: the slice at setup
+31.5 ps at SS and hold +11.9 ps at FF (22.4 mW), the top at setup +2.3 ps
at SS and hold +0.85 ps at FF (107.3 mW, 2,695.2 um2 of its own cells).
The top's figures equal those recorded in ``runs/signoff.csv`` from C8t,
and its ``record`` check passes on all 18. The port skew that failed C8 is
within its limit (``clocks`` 16 of 16), the fourth repair round and stage
``5_8_clock_sinks`` of commit 8d712ef give the same layout as C8t's.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 399 s
   PASS  drc          3 of 3 items passed, 841 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_trg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. table:: Top stage times, run C9 (8 threads; 12 in detailed route and repair)

   ============================= ========= ==========
   Stage                         Time (s)  Peak (GB)
   ============================= ========= ==========
   Synthesis to detailed place   296       1.2
   Clock tree                    253       1.6
   Global route, two stages      225       1.6
   Detailed route                1,122     12.0
   Repair round 1                765       12.4
   Repair round 2                845       12.3
   Repair round 3                882       12.4
   Repair round 4                728       12.1
   Clock sinks                   741       12.1
   Final                         44        1.3
   ============================= ========= ==========

The own checks (``make own-signoff``) pass:

.. code-block:: text

   xprop: PASS
   scan_shift: PASS                         (slice and top)
   SS func clock_slew: PASS, worst 64.5 ps  (slice; top 77.7 ps)
   SS func flat_timing: PASS, setup 2.3 ps, hold 25.9 ps
   FF func flat_timing: PASS, setup 165.3 ps, hold 0.9 ps
   FF shift flat_timing: PASS, setup 854.7 ps, hold 0.9 ps
   hold buffer area         PASS  1912 buffers, 194.21 um2 of 2694.91 um2, 7.21%; 2 endpoints under +5 ps
                                  at FF or SS take 0.01% more, 7.21% in all; limit at most 6.0% or under 8% with the ECO's
   slice channels           PASS  4 slices in a row, gaps in um 10.04, limit 12.0
   latency PASS 13 cycles, limit 15
   clock_reference SS clk_smp 380.7 ps, clk_reg 101.7 ps

The slice's ECO revision signs off as run E3 did (29 passed, hold +5.8 ps
at FF with 10 ps, 614 cells changed, 1.94%), and its own checks on the ECO
files pass (scan, clock slew 64.5 ps at SS, hold buffers 3.91%, macros in
place).

2 Top ECO in C9: one slew miss
==============================

C9's top ECO ran the scripts of commit 83f19dc on a base top equal to
C8t's, with C9's slice views equal to E3's, and repeated run E12 to the
figure: after its rounds on the global routes (-13.0, -8.0 and +10.5 ps of
setup at SS), its route left setup +13.1 ps and hold +4.7 ps at FF with
10 ps, and one untouched net, ``net3920``, at 121.2 ps::

   eco: routed, worst data slew 121.2 ps, 2 pins and 1 nets over the limit, 24 nets over the target,
        hold 4.7 / 12.9 / 24.8 ps at FF / TT / SS, setup 13.1 ps at SS, 21028 cells
   Error: eco_final.tcl, 190 ECO result misses: 2 data pins over 120 ps

So the top's ECO revision had no GDS, and its sign-off and own checks
failed for want of files. Commit 1fac835 adds the mend after the route
(``e6_top_eco_rounds.rst``, section 4).

3 Run C9e: the top's ECO at commit 1fac835
==========================================

Once C9 had ended, its clone was fast-forwarded to commit 1fac835 (the
top ECO's mend; no other file changed) and ``make top-eco NUM_THREADS=8``
ran in C9's folder. Its content stamp took the new scripts and rebuilt the
top's ECO alone; every other stage was up to date. It repeated C9's top
ECO to the route (the same rounds and the same 121.2 ps on ``net3920``)
and then mended that net:

.. code-block:: text

   mend: 1 nets over 120 ps, setup 13.1 ps at SS, hold 4.7 ps at FF
   mend: place3920 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, net3920 from 121.2 to 111.3 ps

   Figure                                   Before   Repaired     Routed
   ---------------------------------------------------------------------
   Hold WNS at FF, 10 ps (ps)                 -3.7        5.2        4.7
   Hold WNS at TT, 10 ps (ps)                  6.7       13.6       12.9
   Hold WNS at SS, 10 ps (ps)                 22.1       25.8       24.8
   Setup WNS at SS (ps)                        2.3       10.1       13.1
   Worst data slew (ps)                      141.3      109.0      115.2
   Data nets over 120 ps                        68          0          0
   Data pins over 120 ps                       231          0          0
   Standard cells                            20587      21017      21028
   Hold buffers, % of cell area               7.21       7.09       7.09

   Added 442, resized 47 (11 in flavour only), moved 0, removed 1:
   490 changed, 2.38% of 20,587 against an allowance of 617;
   757 nets routed again in one attempt, no antenna violation

.. table:: Top ECO session times, run C9e (4 threads)

   ============================= ========= ==========
   Session                       Time (s)  Peak (GB)
   ============================= ========= ==========
   Repair, incremental route     144       2.4
   Rounds on the global routes   291       2.4
   Detailed route                1,771     11.6
   Mend                          90        1.7
   Final, extraction             63        1.8
   GDS                           8         0.7
   ============================= ========= ==========

The detailed route took 1,771 s beside the base levels' release runs,
against 1,527 s for C9's own. The layout picture of the released top,
``runs/pictures/saltarello_trg_c9e_routed.png``, was drawn from C9e's
``7_eco.odb`` by ``flow/top_image.tcl``.

4 Sign-off of both revisions
============================

``make signoff-top-eco`` then ran in the same folder. It failed on files
alone: the two pending rows of the top's ECO had nothing left under them,
and ``runs/signoff.csv`` had no row for the revision::

   fail pending/*: nothing fails under the pending row saltarello_trg_eco:slack: remove the row
   fail pending/*: nothing fails under the pending row saltarello_trg_eco:electrical: remove the row
   error run: runs/signoff.csv has no row for saltarello_trg_eco: run once with --record, and commit it
   SIGNOFF FAIL saltarello_trg_eco (not signed off): 27 passed; failed: slack, electrical, record

Commit 3a06e81 removes the rows, and the clone was fast-forwarded to it.
``signoff run -j 12 signoff/saltarello_trg_eco.toml --record`` then passed
and wrote the revision's 17 figures, which the commit that records these
runs adds to ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 54 s
   PASS  slack        42 of 42 items passed, 55 s
   PASS  frozen       6 of 6 items passed, 93 s
   PASS  clocks       16 of 16 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 369 s
   PASS  drc          3 of 3 items passed, 789 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS saltarello_trg_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=2746.3 ... power_mw=107.33 period_ns=0.941 setup_slack_ns=0.013131
            hold_slack_ns=0.004711 ... eco_changed_pct=2.4863

The sign-off's frozen check counts 2.49% of the standard cells changed,
where the stage's own count is 2.38%; both are under the goal of 3%.

``make own-signoff-eco`` passes every check on both ECO levels, with the
production SDCs and the four ECO slices in the flat timing:

.. code-block:: text

   scan_shift: PASS                                      (slice and top)
   SS func clock_slew: PASS, worst 77.7 ps               (top; slice 64.5 ps)
   SS func flat_timing: PASS, setup 13.1 ps, hold 24.8 ps
   TT func flat_timing: PASS, setup 127.2 ps, hold 12.9 ps
   FF func flat_timing: PASS, setup 166.0 ps, hold 4.7 ps
   FF shift flat_timing: PASS, setup 854.7 ps, hold 4.7 ps
   hold buffer area         PASS  2216 buffers, 161.55 um2 of 4128.12 um2, 3.91%, limit 8%   (slice)
   hold buffer area         PASS  1918 buffers, 194.64 um2 of 2746.06 um2, 7.09%, limit 8%   (top)
   SLVT share               PASS  166 of 21028 cells, 0.8%, limit 28%
   latency PASS 13 cycles, limit 15
   check_macro_place: PASS, 2 macros in place            (slice)
   check_macro_place: PASS, 6 macros in place            (top)

5 Release runs and hand-off
===========================

``signoff run --release`` ran at every level of both revisions in C9's
folder: at commit 1fac835 for the slice, the top and the slice's ECO
(the pending rows of that commit named only the top's ECO), and at commit
3a06e81 with the recorded rows for the top's ECO. Between those commits
and the one that records them, only ``signoff/pending``, the new rows of
``runs/signoff.csv`` and the records differ.

.. code-block:: text

   SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS saltarello_trg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS trg_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS saltarello_trg_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``make handoff`` wrote the base revision's views in 223 s and ``make
handoff HANDOFF_REVISION=eco`` the production revision's in 162 s
(``build/handoff/`` and ``build/handoff/eco/``). ``make handoff-check``
passes the base folder and the production folder (50 items each).
The top ECO's release run compares its 19 recorded figures with
``runs/signoff.csv`` (``record`` 19 of 19).

The four release runs ran again at commit 9a36aba, on the same build
folder (the slices beside each other, then the tops), and pass:

.. code-block:: text

   SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trg_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS saltarello_trg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS saltarello_trg_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

6 Not run or not checked
========================

C9 is not one ``make signoff`` at one commit: its clone moved from 56d7be5
to 83f19dc in the base top's fourth repair round, and the top's ECO and
its sign-off ran afterwards, by their own make targets, at commits 1fac835
and 3a06e81. One ``make signoff`` of both revisions from a clean checkout
of the commit that records these runs has not been run.
