..
   ============================================================================
   c8_clean_signoff.rst : make signoff of 82a0e3b and its top's port fix
   ============================================================================

==============================================
Runs C8 and C8t: Clean Sign-off and Port Fix
==============================================

Run C8 is one ``make signoff NUM_THREADS=8`` from a clean clone of commit
82a0e3b under an empty HOME, the first complete run with the third and
fourth repair rounds of the top. It ran alone on the machine but for the
slice's production ECO, which started once the slice was routed. It ended
after 11,853 s (3 h 18 min) with these status lines:

.. code-block:: text

   trg_slice sign-off PASS: SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   saltarello_trg sign-off FAIL: SIGNOFF FAIL saltarello_trg (not signed off): 25 passed; failed: lvs, slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, faults
   own checks FAIL
   make signoff: wall time 11853 s at NUM_THREADS=8

Run C8t takes C8's routed top from its fourth round through the stage that
commit 7e0f873 adds (``5_8_clock_sinks``), then the final stage, GDS,
``signoff run -j 8 --record`` and ``make own-signoff``, in a copy of C8's
build folder with the files of commit 7e0f873.

1 Run C8
========

The slice repeats runs C6 and C7 exactly: setup +31.5 ps at SS, hold
+11.9 ps at FF, 22.4 mW, 1,786 hold buffers (3.19% of cell area). Its
sign-off took 27 minutes beside the top's stages.

The top repeated run T13 to its second repair round and trials T16 and T17
through the third and fourth (the same global-route slack of -59.24 ps and
the same five useful-skew buffers on ``u_cross.u_boolean.fire``). Its stage
times at 8 threads (12 in detailed route and repair) are given below.

.. table:: Top stage times, run C8

   ============================= ========= ==========
   Stage                         Time (s)  Peak (GB)
   ============================= ========= ==========
   Synthesis to detailed place   310       1.2
   Clock tree                    262       1.6
   Global route, two stages      268       1.6
   Detailed route                1,462     12.0
   Repair round 1                837       12.4
   Repair round 2                910       12.2
   Repair round 3                1,029     12.4
   Repair round 4                944       12.1
   Final                         52        1.3
   ============================= ========= ==========

Three of the top's four sign-off failures are files, not layout. The
pending rows ``saltarello_trg:lvs`` and ``saltarello_trg:slack`` of commit
82a0e3b were left with nothing under them, and ``runs/signoff.csv`` held run
C5's cell area::

   fail pending/*: nothing fails under the pending row saltarello_trg:slack: remove the row
   fail pending/*: nothing fails under the pending row saltarello_trg:lvs: remove the row
   fail cell_area_um2: 2695.7, recorded as 3008 (within 60.2)

Setup passes at +2.4 ps at SS and hold at +0.76 ps at FF, LVS and DRC pass,
and data slew passes. The one failure of the layout is port skew at SS::

   fail port_skew/func/SS/clk_smp: 0.062859 ns (at most 0.04705), u_ingress.data_q[257]/CLK at 0.4438, mean 0.3809; 2 of 585 port registers over

The sign-off's clock arrivals at SS put the 516 ingress registers between
368.8 and 385.2 ps but for ``u_ingress.data_q[256]`` and ``[257]`` at
443.8 ps. The tree builder put those two registers on leaf buffer
``clkbuf_leaf_29_clknet_south_clk_smp``, 80 um east of them, and the first
repair round repeated that net with three BUFx12f
(``clkrep_409353``, ``clkrep_399352``, ``clkrep_389351``), which brought
its slew under the goal and added 58 ps. The third round lifted the whole
ingress tree with two delay buffers to bring the latest port register
closer to the mean, but the latest was one of these two and moved with the
tree. The round then reported 34.6 ps after the mean from the old latest
arrival, where sign-off read 62.9 ps. Commit 8d712ef measures it again
after the lift.

The own checks of C8 are given below.

.. table:: Own checks of run C8

   ============================ ======= ================================================
   Check                        Result  Figure
   ============================ ======= ================================================
   Four-state reset             PASS
   Scan, slice                  PASS    4 chains of 755 or 756, 2 shifts and a capture
   Scan, top                    PASS    20 chains, 85 to 759 registers
   Clock slew, slice            PASS    64.5 ps at SS
   Clock slew, top              PASS    77.7 ps at SS, 72.8 ps at TT, 70.2 ps at FF
   Flat timing                  FAIL    hold -3.3 ps at FF func, -7.2 ps at FF shift
   Targets, slice               PASS    hold buffers 3.19% of cell area
   Targets, top                 PASS    1,909 hold buffers, 7.19%; no hold endpoint
                                        under +5 ps, so the ECO's room is 0
   Latency                      PASS    13 cycles
   Clock reference              PASS    see below
   ============================ ======= ================================================

The flat check fails on the inputs ``trg_arm`` and ``trg_holdoff`` into
``u_record_out.arm`` and ``holdoff``, the paths on which sign-off reads
hold +0.76 ps at FF. Both time the same SDC, whose port delays count from
the register nearest the mean clock arrival. Sign-off times the top with
the slices as Liberty models and takes the mean over the top's own
registers (``u_cross.u_boolean.window_span[3]``, 218.0 ps at FF in shift
mode). The flat check reads the slices' netlists, so their 12,084
registers outweigh the top's 2,282 on ``clk_smp`` in the mean, and its
reference arrives at 210.0 ps. The port budgets of the interface count
from the top's own registers, so the flat check's inputs started 8 ps
early and its hold on these two paths read 8 ps worse than the budget
defines. Commit c3d5386 makes the flat check take the top's register
nearest the mean as the reference, as sign-off does, and on C8's layout it
then passes at every corner and mode, with hold +0.8 ps at FF on sign-off's
reference register. Either way the margin is under 1 ps: hold repair on
``u_record_out.arm`` stops with RSZ-0064 in every round, although the path
has 103 ps of setup slack at SS (see the record of runs E3 and E4).

The mean clock arrival at the top's registers, as ``make own-clock-reference``
reads it on C8's top:

.. table:: Mean clock arrival at the top's registers, run C8

   =========== ========= ========= =========
   Clock       SS        TT        FF
   =========== ========= ========= =========
   ``clk_smp`` 380.9 ps  287.9 ps  234.2 ps
   ``clk_reg`` 101.6 ps  74.8 ps   59.5 ps
   =========== ========= ========= =========

2 Run C8t
=========

The stage ``5_8_clock_sinks`` moves each ingress register that arrives more
than 35 ps after the ingress tree's mean to the nearest leaf net within
40 um whose registers arrive within 10 ps of the mean, and removes the
repeaters left without a load. On C8's fourth round it reads, with the
flow's extraction::

   sinks: 516 ingress registers on 34 leaf nets, mean 401.6 ps at SS
   sinks: clkrep_389351 drives nothing and is removed
   sinks: clkrep_399352 drives nothing and is removed
   sinks: clkrep_409353 drives nothing and is removed
   sinks: u_ingress.data_q\[256\]/CLK from net9347 at 473.6 ps to clknet_leaf_30_clknet_south_clk_smp, 6.3 um away, now 394.1 ps
   sinks: u_ingress.data_q\[257\]/CLK from net9347 at 473.6 ps to clknet_leaf_30_clknet_south_clk_smp, 5.5 um away, now 394.1 ps
   sinks: 2 registers moved, mean now 401.3 ps, latest 9.1 ps after it
   sinks: 8 nets to route again

The stage took 953 s with its incremental route (12.3 GB). Sign-off of
C8t:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 68 s
   PASS  clocks       16 of 16 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 383 s
   PASS  drc          3 of 3 items passed, 1100 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=2695.2 wire_length_um=2.1824e+05 power_mw=107.27 period_ns=0.941 setup_slack_ns=0.002323 hold_slack_ns=0.000853 ...
   SIGNOFF PASS saltarello_trg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Port skew passes at every corner, and setup (+2.3 ps at SS) and hold
(+0.85 ps at FF) move by a tenth of a ps against C8. The run wrote its
figures to ``runs/signoff.csv`` with ``--record``, which replaced run C5's
rows for the top. The slice's GDS in C8t's folder had been streamed again
by make, with the same cells and a new time stamp, and the levels check
then found no slice run on that file. C8's own slice GDS, which C8's
sign-off judged, was put back, the top's GDS streamed again from it, and
the sign-off above is the second run.

The own checks of C8t (``make own-signoff`` at commit 7e0f873, and the
flat check again with the script of commit c3d5386) pass but for the old
flat check: clock slew 77.7 ps at SS, scans, targets (1,912 hold buffers,
7.21% of cell area, 2 hold endpoints under +5 ps at FF that the ECO's room
counts at 0.01%), latency, and flat timing at every corner and mode with
the check of commit c3d5386 (setup +2.3 ps at SS, hold +0.9 ps at FF in
both modes). With the check of commit 7e0f873 the flat run read hold
-3.2 and -7.1 ps at FF, as on C8. The mean arrivals are
380.7, 287.7 and 233.9 ps for ``clk_smp`` and 101.7, 74.9 and 59.6 ps for
``clk_reg`` at SS, TT and FF.

3 Not run or not checked
========================

C8t is not a ``make signoff`` from a clean checkout: its top's stages up
to the fourth round are C8's, made at commit 82a0e3b, and only the new
stage and those after it ran at commit 7e0f873. The third round's message
fix of commit 8d712ef changes the round's input stamp, so a clean run
repeats the rounds. With the flat check of commit c3d5386, C8's layout
passes at every corner and mode (setup +2.4 ps at SS, hold +0.8 ps at FF);
its own checks in ``make signoff`` ran with the check of 82a0e3b.
