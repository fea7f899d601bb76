..
   ============================================================================
   c11_clean_signoff.rst : make signoff after the mirroring fix, and repeats
   ============================================================================

==============================================================
Run C11: Clean Sign-off with a Flow that Repeats, and Repeats
==============================================================

Run C11 is one ``make signoff NUM_THREADS=8`` (both revisions,
ECO_THREADS=4) from a clean clone of commit f9d909b, under an empty HOME
and a minimal PATH. Commit f9d909b replaces the placer's
``optimize_mirroring`` with the flow's own pass (section 2). Beside it ran
the repeats of section 3, each at the lowest priority (``nice -n 19``),
and from 23:18 the ``signoff run --record`` runs of section 4 at a low
one. The clone was not touched during the run, except that the record
runs wrote ``runs/signoff.csv`` there after ``make signoff`` had judged
the level in question. It started at 21:22 and had not ended when this
record was written, its own checks of the ECO revision still running;
it stops with the session. Its status lines by then:

.. code-block:: text

   trg_slice sign-off PASS: SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   trg_slice_eco sign-off PASS: SIGNOFF PASS trg_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   saltarello_trg sign-off FAIL: SIGNOFF FAIL saltarello_trg (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults
   saltarello_trg_eco sign-off FAIL: SIGNOFF FAIL saltarello_trg_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults
   own checks FAIL

The own checks of the base revision failed on flat timing alone, on the
same output (``SS func flat_timing: FAIL, setup WNS -6.2 ps``); hold
passed at every corner (+4.3 ps at FF), and clock slew (worst 79.2 ps
in the top and 64.5 ps in the slice at SS, against 80 ps), scan shift,
X-propagation and the targets passed (hold buffers 7.23% of the top's
cell area, slice channels 10.04 um). Of the ECO revision's own checks,
those that had ended by then passed: scan shift of both levels, clock
slew at every corner (79.2 ps at SS in the top), and flat timing at SS
(setup +8.4 ps, hold +24.2 ps) and TT.

Both slice levels passed every check, ``record`` included, against the
figures recorded from C10, although their layouts differ from C10's by
the mirroring (section 2). The base top passed ``record`` too, and
failed ``slack`` on one output::

   FAIL  slack        41 of 42 items passed, 70 s
           fail output_setup/func/SS: -0.00653 ns (at least 0), u_record_out.rec_data[12]/QN to scan_out[18]; 1 of 116 endpoints miss, by 0.00653 ns in all

The top's ECO revision passed ``slack`` (setup +8.4 ps at SS, hold
+3.1 ps at FF with 10 ps) and every other check but one figure of
``record``, its share of changed cells against C10e's::

   FAIL  record       18 of 19 items passed, 0 s
           fail eco_changed_pct: 2.5499, recorded as 2.3359 (within 0.0467)

Its ECO reads the SPEF before the constraints, so it saw the port path at
-4.7 ps and repaired it to +10.1 ps before its route (section 1).

1 Results
=========

C11's figures against C10's. The slice's are those of its sign-off run
and of its ``--record`` run, which agree; the top's are its sign-off's.

.. table:: Sign-off figures, run C10 against C11

   ============================================ ============ ============
   Figure                                       C10          C11
   ============================================ ============ ============
   Slice setup WNS at SS (ps)                   +30.0        +31.5
   Slice hold WNS at FF, 5 ps (ps)              +11.2        +11.9
   Slice ECO hold WNS at FF, 10 ps (ps)         +5.9         +5.8
   Slice ECO setup WNS at SS (ps)               +30.2        +31.3
   Slice ECO cells changed (%)                  1.94         1.94
   Top setup WNS at SS (ps)                     +10.4        -6.5
   Top hold WNS at FF, 5 ps (ps)                +14.3        +11.7
   Top cell area (um2)                          2,707.4      2,694.9
   Top power (mW)                               107.35       107.25
   Top ECO setup WNS at SS (ps)                 +9.0         +8.4
   Top ECO hold WNS at FF, 10 ps (ps)           +5.7         +3.1
   Top ECO worst data slew (ps)                 117.5        112.5
   Top ECO cells changed (% of the sign-off)    2.34         2.55
   Top ECO hold buffers (% of cell area)        7.45         7.10
   ============================================ ============ ============

The top's ECO stage report (``7_eco.rpt``): 78 data nets over 120 ps
before (worst 144.2 ps) and none after (worst 112.5 ps routed), 450
buffers added, 49 cells resized and one removed, 500 cells changed
(2.43% of 20,583 in the stage's count), setup -4.7 ps before the repair
in its own reading, +10.1 ps repaired and +8.4 ps routed.

The top's miss is a port path: the record output register
``u_record_out.rec_data[12]`` drives ``scan_out[18]`` through twelve
buffers, and arrives at 947.6 ps. The flow's last report
(``6_final.summary``) put the path at +2.54 ps against a required time of
950.1 ps; sign-off required 941.1 ps. The 9 ps lie in the register that
the port budget counts from. ``at_mean_arrival`` takes the register
nearest the mean clock arrival, and it was run in three ways on C11's
final database and SPEF (a scratch session with the flow's files):

.. table:: Reference register of clk_smp's port budgets on C11's final top

   ==================================== =================================== ============
   Session                              Register                            scan_out[18]
   ==================================== =================================== ============
   SS and FF, SDC read before the SPEF  ``u_top_regs.stamp_high[0]``        +2.54 ps
   SS and FF, SDC read after the SPEF   ``u_cross.u_boolean.reach[1][7]``   -4.71 ps
   SS alone, SDC read after the SPEF    ``u_ingress.data_q[434]``           -6.53 ps
   ==================================== =================================== ============

The last row is sign-off's own choice and figure. Two causes add up.
``flow/top_final.tcl`` reads the constraints before the SPEF, so its
report counts from a register picked without parasitics; and a session
with two corners picks the register nearest the mean at both, where
sign-off, timing each corner alone, picks the one nearest the slow
corner's mean. The route repair stages read the constraints again after
the SPEF, so their repair counted from a register picked as in the
second row, which on the final database lies 1.8 ps later than
sign-off's; the clock sinks stage moved registers after them. The flow
was not changed in this run; section 5 says what is left.

2 Where the slice's tree stage differed, and the fix
====================================================

Run C10's record put the cause of the differing layouts in a
multi-threaded step of the slice's tree stage before the mirroring. That
was tested directly: the stage's script was copied to a scratch folder
with a ``write_db`` after every step, and run twice side by side at 8
threads on C10's ``3_4_scan_stitch.odb`` with the flow's files of commit
6e3d0ba. The first eight characters of each database's MD5 sum:

.. table:: Slice tree stage, two runs at 8 threads, database after each step

   ================================== ============ ============
   After                              Run 1        Run 2
   ================================== ============ ============
   ``clock_tree_synthesis``           8d0b17b0     8d0b17b0
   clock port buffer                  df3102c6     df3102c6
   macro clock buffers, legalization  45209aaa     45209aaa
   ``estimate_parasitics``            45209aaa     45209aaa
   ``repair_design``                  fbeff208     fbeff208
   ``repair_timing``                  59da9aad     59da9aad
   ``detailed_placement``             57a72e2c     57a72e2c
   ``optimize_mirroring``             55d68092     dc711cbf
   ================================== ============ ============

Every step repeats but the mirroring, which mirrored 10,174 cells in run
1 (C9's database) and 10,175 in run 2, from one legalized placement. The
command sorts the nets by length, longest first, after reading them out
of a hash table keyed by their memory addresses, so nets of equal length
come in an order set by where the heap put them. The steps before it
give equal results but leave the heap differently at 8 threads; at one
thread they leave it the same, which is why the one-thread runs of C10's
record repeated and why setting the mirroring alone to one thread did
not.

``flow/mirror.tcl`` (commit f9d909b) makes the same greedy choice in the
flow's own Tcl, with nets of equal length taken in database id order,
and replaces ``optimize_mirroring`` at its five places (the slice's
placement and tree stages, the top's placement, tree and final global
route stages). On the legalized database above it mirrored 10,175 cells
(HPWL 139,621.6 to 137,351.4 um) in 5.3 and 5.7 s and wrote dc711cbf in
two runs, run 2's database to the byte. The whole tree stage with it
gave dc711cbf in two runs at 8 threads, and the slice's placement stage
with it (8,566 cells mirrored) gave C10's database to the byte in two
runs. In C11 the pass mirrored:

.. code-block:: text

   slice placement      27,724 candidates, 8,566 mirrored, HPWL 127,513.0 -> 125,723.0 um
   slice tree           29,952 candidates, 10,175 mirrored, HPWL 139,621.6 -> 137,351.4 um
   top placement        17,574 candidates, 6,180 mirrored, HPWL 187,873.6 -> 186,221.3 um
   top tree             19,379 candidates, 7,371 mirrored, HPWL 194,553.7 -> 192,347.0 um
   top global route     19,516 candidates, 7,411 mirrored, HPWL 195,599.3 -> 193,363.0 um

3 Repeats of the later stages
=============================

Two kinds of repeat were run beside C11, all at 8 threads (4 in the
slice's ECO, 12 in the top's route repair, as ``make`` sets them).

**A second clean run.** C11b was a second clone of f9d909b started two
seconds after C11 with the same command at ``nice -n 19``. Its slice
databases were byte-equal to C11's up to the tree stage
(``4_1_cts.odb`` dc711cbf in both), and its ``5_1_global_route.odb`` and
``5_2_fill.odb`` were not. C11b was stopped there. The two databases
written as DEF are equal to the byte. The stage's script was then run
twice with a ``write_db`` after each step on C11's tree database:
``pin_access`` and the first ``global_route`` gave equal databases, and
``repair_design`` did not. The difference lies in one list of the
router's pin access data: an access point shared by the ``A1`` pins of
``AO21x1`` and ``AO21x2`` cells in R0 listed 361 instance pins in one
run and 362 in the other: the same 359 pins, two of them listed twice in
one run and three in the other. Instances, their ids, nets and route guides (365,385
lines written per database) were equal. The slice's detailed route stage
was then run once more on C11b's ``5_2_fill.odb``: it wrote C11's routed
layout to the byte as DEF (the violation count of each of its seven
iterations equal), in a database that again differs from C11's.

**Each later stage again on C11's inputs.** For each of the stages
below, a scratch copy of C11's clone and build folder had that stage's
outputs removed, and ``make`` of that stage's database rebuilt it alone
from C11's input; the two databases were then written as DEF and
compared.

.. table:: Stages rebuilt from C11's inputs

   ========================================== ======== ========
   Stage                                      DEF      Database
   ========================================== ======== ========
   ``saltarello_trg`` floorplan               same     same
   ``saltarello_trg`` scan cells              same     same
   ``saltarello_trg`` power grid              same     same
   ``saltarello_trg`` global placement        same     same
   ``saltarello_trg`` scan chains             same     same
   ``saltarello_trg`` repair                  same     same
   ``saltarello_trg`` detailed placement      same     same
   ``saltarello_trg`` clock tree              same     same
   ``saltarello_trg`` global route            same     same
   ``saltarello_trg`` final global route      same     same
   ``saltarello_trg`` detailed route          same     same
   ``saltarello_trg`` repair round 1          same     same
   ``saltarello_trg`` clock sinks             same     same
   ``saltarello_trg`` final                   same     same
   ``trg_slice`` ECO, its three sessions      same     same
   ``saltarello_trg`` ECO, its five sessions  same     same
   ========================================== ======== ========

The top's repair rounds 2 to 4 run the script of round 1 on later inputs
and were not repeated. In the first three rows the scratch copy also
wrote the slice's slow-corner view again, because the copied scripts had
new file dates; it came out equal in content (the top stages' input
stamps hash it and did not change).

**What this shows and what not.** Every stage that was repeated gave
C11's layout again, the ECO stages of both levels included, and the only
byte differences found in a database are the pin access lists of the
slice's global route stage, which are not part of the layout and which
the detailed route did not follow. One repeat of each stage is one
sample: a difference that shows in fewer than half of the runs could
have been missed. The sign-off stages and the own checks were not
repeated here.

4 Recorded figures
==================

The slice's layouts of C11 pass every check against C10's figures, and
a rebuild now repeats them (sections 2 and 3), so their figures were
recorded: ``signoff run -j 4 --record`` at ``nice -n 15`` in C11's
folder, each with its own ``--out``, for ``trg_slice`` from 23:18 and
for ``trg_slice_eco`` once ``make signoff`` had judged that level:

.. code-block:: text

   SIGNOFF PASS trg_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trg_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Their rows in ``runs/signoff.csv`` now come from C11 (setup +31.5 ps,
hold +11.9 ps; ECO hold +5.8 ps, 1.9362% of cells changed). The top's
rows stay C10's: the base top misses ``slack``, so its figures were not
recorded (a record run of it was started and stopped).

5 Not run, and what is left
===========================

- C11's own checks of the ECO revision did not run to the end; the
  session ended first.
- The top's flow now counts its port budgets from the register that
  sign-off picks (commit 18273a7, after C11): the final stage reads the
  constraints again after its SPEF, and where a session holds the slow
  and the fast corner, the flow's SDC takes the register nearest the slow
  corner's mean (``slow_corner_reference``). One register serves both
  bounds of a port, so the hold budgets count from the slow corner's
  register, where sign-off's fast-corner session takes its own. Tried on
  C11's final database alone: a session of both corners with the
  constraints read after the SPEF then picks ``u_ingress.data_q[434]``
  and reads ``scan_out[18]`` at -6.53 ps, as sign-off does. It changes
  the top's layout from its tree stage on and has not been through a
  ``make signoff``. A scratch build of the top with it from C11's slice,
  run to the final global route stage, ran without error, and its stages
  before the tree gave C11's databases to the byte.
- With that change, one ``make signoff`` to record the top's figures,
  and one more, which can then pass every level with ``record``.
- Each stage was repeated once; the top's repair rounds 2 to 4, the
  sign-off runs and the own checks were not repeated.
