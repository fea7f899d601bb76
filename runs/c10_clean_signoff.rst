..
   ============================================================================
   c10_clean_signoff.rst : make signoff of both revisions at one commit
   ============================================================================

=====================================================
Run C10: Clean Sign-off of Both Revisions, One Commit
=====================================================

Run C10 is one ``make signoff NUM_THREADS=8`` (both revisions,
ECO_THREADS=4) from a clean clone of commit 2785e8a, under an empty HOME
and a minimal PATH, with no other run beside it until its top's ECO was
signed off. The clone was not touched during the run. It ended after
16,375 s (4 h 33 min) with these status lines:

.. code-block:: text

   trg_slice sign-off PASS: SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   trg_slice_eco sign-off PASS: SIGNOFF PASS trg_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   saltarello_trg sign-off PASS: SIGNOFF PASS saltarello_trg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   saltarello_trg_eco sign-off FAIL: SIGNOFF FAIL saltarello_trg_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults
   own checks PASS
   own ECO checks PASS
   make signoff: wall time 16375 s at NUM_THREADS=8 and ECO_THREADS=4

Every check of the four levels passed except one comparison of the top
ECO's ``record`` check, which holds a run's figures to those committed in
``runs/signoff.csv`` (here recorded from run C9e)::

   FAIL  record       18 of 19 items passed, 0 s
           fail eco_changed_pct: 2.3359, recorded as 2.4863 (within 0.0497)

C10 built a layout that differs from C9's, although both runs read files
of the same content (section 2). Its ECO changed 468 cells where C9e's
changed 490, so the figure moved out of its band. The other 18 figures of
the top's ECO and every figure of the other three levels stayed within
their bands.

1 Results
=========

Both revisions meet every target. The table compares C10 with C9 and C9e.

.. table:: Sign-off figures, runs C9 and C9e against C10

   ============================================ ============ ============
   Figure                                       C9, C9e      C10
   ============================================ ============ ============
   Slice setup WNS at SS (ps)                   +31.5        +30.0
   Slice hold WNS at FF, 5 ps (ps)              +11.9        +11.2
   Slice ECO hold WNS at FF, 10 ps (ps)         +5.8         +5.9
   Slice ECO cells changed (%)                  1.94         1.94
   Top setup WNS at SS (ps)                     +2.3         +10.4
   Top hold WNS at FF, 5 ps (ps)                +0.85        +14.3
   Top cell area (um2)                          2,695.2      2,707.4
   Top hold buffers (% of cell area)            7.21         7.59
   Top ECO setup WNS at SS (ps)                 +13.1        +9.0
   Top ECO hold WNS at FF, 10 ps (ps)           +4.7         +5.7
   Top ECO worst data slew (ps)                 115.2        117.5
   Top ECO cells changed (% of the sign-off)    2.49         2.34
   Top ECO hold buffers (% of cell area)        7.09         7.45
   Top ECO power (mW)                           107.33       107.41
   ============================================ ============ ============

The base top met the production hold figure before its ECO (+9.3 ps at
FF with 10 ps), so the ECO repaired data slew alone: 71 nets over 120 ps
(worst 151.2 ps) went to none (worst 117.5 ps routed), with 429 buffers
added and 39 cells resized. Its setup fell from +10.4 to +9.0 ps at SS in
the detailed route and stays above zero, as the statement of work asks.

.. code-block:: text

   Figure                                   Before   Repaired     Routed
   ---------------------------------------------------------------------
   Hold WNS at FF, 10 ps (ps)                  9.3        7.0        5.7
   Setup WNS at SS (ps)                       10.4       10.4        9.0
   Worst data slew (ps)                      151.2      108.0      117.5
   Data nets over 120 ps                        71          0          0
   Hold buffers, % of cell area               7.59       7.45       7.45
   Changed                                     468   (2.26% of 20,714, allowance 621)

The rounds on the global routes left two nets at 127.4 ps from round 0
on and changed nothing in rounds 1 to 4, because the placement estimate
that the repair reads put both under the limit. The detailed route then
brought them under it, so the mend had nothing to swap. Those four rounds
cost about 7 minutes.

The own checks passed on both revisions. Flat timing with the four
slices read setup +10.4 ps at SS and hold +4.2 ps at FF in the base
revision, and setup +9.0 ps at SS and hold +5.7 ps at FF in the
production revision. Clock slew was 64.6 ps in the slice and 76.6 ps in
the top at SS, and the slice channels 10.04 um.

.. table:: Top stage times, run C10 (8 threads; 12 in detailed route and repair; 4 in the ECO)

   ============================= ========= ==========
   Stage                         Time (s)  Peak (GB)
   ============================= ========= ==========
   Clock tree                    233       1.6
   Global route, two stages      346       1.6
   Detailed route                1,226     12.1
   Repair round 1                834       12.1
   Repair round 2                1,079     12.3
   Repair round 3                816       12.4
   Repair round 4                962       12.5
   Clock sinks                   812       12.1
   Final                         55        1.3
   ECO repair                    131       2.4
   ECO rounds                    588       2.5
   ECO detailed route            1,904     11.6
   ECO mend and final            226       1.9
   ============================= ========= ==========

2 Cause of the different layout
===============================

The slice's stages up to ``3_4_scan_stitch`` gave byte-equal databases in
C9 and C10, and ``4_1_cts`` did not. The two logs are equal up to the
last ``optimize_mirroring`` of the stage, whose report is the first to
differ: it mirrored 10,174 instances
in C9 and 10,173 in C10 after equal legalized placements (139,621.6 um of
HPWL in both). Every later stage, the slice's views and so the whole top
follow from that one cell.

The stage was run again ten times on C10's ``3_4_scan_stitch.odb`` in
scratch folders, with the flow's command and files, and in the last row
with ``optimize_mirroring`` alone set to one thread by ``set_thread_count``:

.. table:: Repeats of the slice's tree stage on one input

   ================================= ====== ================== ==================
   Setting                           Runs   Mirrored           Databases
   ================================= ====== ================== ==================
   8 threads (C9, C10 and two)       4      10,173 to 10,175   four different
   8 threads, ``setarch -R``         2      10,174, 10,175     two different
   1 thread                          4      10,174 each        one, byte-equal
   8 threads, mirroring on 1 thread  2      10,172, 10,173     two different
   ================================= ====== ================== ==================

The stage repeats at one thread and not at eight, also without address
randomization (one such run gave C9's database). Mirroring on one thread
alone did not make it repeat, so the difference arises earlier in the
stage, in a multi-threaded step whose summary lines (repair counts,
legalized HPWL) stay equal, and ``optimize_mirroring`` is the first step
whose report shows it. Which step it is was not found. The earlier clean
runs C6 to C9 happened to give equal layouts. Running the whole stage at
one thread would make it repeat but changes the layout and the stage's
time (190 s against 88 s), and it has not been committed here. Until the
stage repeats, a clean run can give another layout and, through the
narrow band of ``eco_changed_pct``, fail the top ECO's ``record`` check
while every other check passes.

Correction, from the record of run C11 (section 2): the conclusion above
is wrong. Two more runs of the stage at 8 threads, each writing its
database after every step, gave byte-equal databases up to the last
``detailed_placement`` and two different ones after ``optimize_mirroring``.
That command takes nets of equal length in the order of a hash table
keyed by the nets' memory addresses, and the multi-threaded steps before
it leave the heap differently from run to run; at one thread they leave
it the same, which is why that row repeats and why setting the mirroring
alone to one thread did not help. The flow now mirrors with a pass of its
own that takes equal nets in database id order (``flow/mirror.tcl``).

3 Recorded figures and release
==============================

After C10 ended, ``signoff run --record`` ran at each of the four levels
in C10's folder, each with its own ``--out``, and wrote C10's figures to
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS saltarello_trg_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS saltarello_trg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS trg_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trg_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``make handoff`` then wrote the base revision's views in 383 s and ``make
handoff HANDOFF_REVISION=eco`` the production revision's in 337 s, and
``make handoff-check`` passes both folders (50 items each).

``signoff run --release`` ran at each level at commit 3dbb9d4, which
differs from 2785e8a only in documents and ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trg_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS saltarello_trg_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS saltarello_trg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The first release run of the base top ran beside the slice's release run,
which empties the slice's folder as it starts. The top's ``power`` check
then found no slice run to take the slices' power from and ``levels`` no
run that had judged the slice's GDS::

   fail trg_slice: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 17.756, recorded as 107.35 (within 2.15)
   SIGNOFF FAIL saltarello_trg (not signed off): 27 passed; failed: levels, record

That run is not counted. The top ECO's release run also overlapped the
slice ECO's, but its ``power`` check ended before that run began and its
``levels`` check after it had ended, and it took the ECO slices' 22.41 mW. The base top's release run was made again alone,
after the slice's had ended, and gives the line above. A top's run must not
run beside a run of its slices.

4 Not run or not checked
========================

One ``make signoff`` that passes every level at one commit, including the
``record`` check, has still not been run. C10's only miss is that check on
the top's ECO, against figures recorded from C9e, and the rows now come
from C10. The step of the slice's tree stage that does not repeat at 8
threads was not found, and the top's stages were not repeated to see
whether they repeat. The hand-off views were built from C10's databases
(section 3) and read by ``make handoff-check`` only.
