..
   ============================================================================
   t13_top_closure.rst : runs T13 to T17 on the top's last misses
   ============================================================================

==========================================
Runs T13 to T17: Top Closure Trials
==========================================

Run T12 left the top with four misses: setup -15.6 ps at SS, one n-well
without a tap, one clock pin at 95.7 ps and a hold-buffer share of 6.98%.
Commit 2f78aed fixed the first three at their cause, and commit d638e60 gave
the hold-buffer target its measure. Run T13 took the top of commit 2f78aed
from its floorplan to its final database on run C6's slice views, with the
stage scripts called as ``flow/top.mk`` calls them (8 threads to the tree
stage, 12 from the detailed route). Runs T14 and T15 tried two tree-stage
changes on T13's placement, on 4 threads, and were judged at global route.

1 Causes and fixes
==================

The worst path of T12 ran from ``u_top_regs.trg_a_select[0]`` to
``u_cross.u_sequence.near[55]``. Its launch register's clock gate hung on an
event tree net through three route-stage repeaters and was clocked at 463 ps
at SS, against 338 ps at the capture register. Commit b063a54 keeps the route
stage's gate balance off the ingress and event trees. In T13 the twelve top
clock gates go to ``clknet_north_clk_smp`` at global route, and no gate
joins the event tree.

T12's LVS found one n-well without a tap at 153.954, 77.02 um. That is the
repeater in the centre channel's slot, alone in a row whose other sites lie
under the placement blockage and take no fill. The floorplan now places a
tap cell on each side of the slot (``TAP_trunk_slot_left`` and
``TAP_trunk_slot_right``), and the tree stage places the repeater between
them.

T12's clock pin at 95.7 ps was the input of ``clkrep_39207``, 77 um east of
the north trunk's buffer. Its path ran along the slices' north edge, inside
the 2 um halo of the repeater search all the way, so the one repeater that
the route stage wanted found no point and was dropped. A blocked point now
moves up to 6 um across the path. In T13 the first round put 13 repeaters on
``clknet_north_clk_smp`` and reported no point without a place.

2 Run T13
=========

The table below follows T13's top through the stages. Slack at the tree and
global route stages is on the placement estimate, and from the detailed
route on it is extracted, read at the start of each round.

.. table:: Top of T13 by stage (T12 in parentheses)

   =========================== ================= ================= ============ ===============
   Point                       Setup (ps)        Hold (ps)         Hold buffers Share
   =========================== ================= ================= ============ ===============
   Tree stage                  +11.6 (+15.9)     +0.4 (+1.1)       1,669        6.46% (6.32%)
   Global route                -59.2 (-65.6)     -25.9 (-26.2)     1,669        6.41% (6.27%)
   Detailed route, extracted   -46.0 (-64.3)     -23.5 (-26.1)     1,669        6.41% (6.27%)
   After round 1, extracted    -102.6 (-78.2)    -30.0 (-46.5)     1,669        6.38% (6.24%)
   After round 2, extracted    -7.9 (-5.0)       -0.9 (+4.8)       1,878        7.12% (7.01%)
   Final, extracted            -5.8 (-15.6)      -1.9 (+9.9)       1,899        7.16% (6.98%)
   =========================== ================= ================= ============ ===============

The final stage reads setup -5.8 ps at SS on two endpoints (TNS -6.5 ps,
``u_cross.u_boolean.fire[18]``) and hold -1.9 ps at FF on
``u_record_out.arm``, both with the flow's own extraction. Its ECO figures
are 69 data nets over 120 ps at SS and 2 hold endpoints under +5 ps at FF,
against an allowance of 617 cells. The detailed route took 2,743 s and the
three repair rounds 1,525, 1,253 and 1,603 s, with the machine shared by the
clean run C7 and the slice's ECO.

After the second round the worst path runs from ``u_cross.event_valid[21]``
to ``u_cross.u_boolean.fire[13]``:

.. code-block:: text

   390.43 ^ u_cross.event_valid[21]/CLK (SDFHx1_ASAP7_75t_L)
   1272.12 v u_cross.u_boolean.fire[13]/D (SDFHx1_ASAP7_75t_L)
   1287.02 ^ u_cross.u_boolean.fire[13]/CLK (SDFHx1_ASAP7_75t_L)
   -7.92   slack (VIOLATED)

The event register is clocked at 390 ps and the trigger register at 346 ps
(1,287 less the period). The event tree is balanced 30 ps ahead of the
slices, not against the registers that it feeds, and the main tree's leaves
spread from about 340 to 450 ps, so the event registers launch 44 ps after
the trigger registers that capture their paths. The path takes 882 ps from
the clock pin through ten logic cells and nine buffers, four of them wire
repeaters across the north strip.

3 Sign-off of T13
=================

The sign-off command ran on T13's top (``signoff run -j 6``) with the pending
file of commit 2f78aed, and the top's own checks ran beside it. The lines
that did not pass:

.. code-block:: text

   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.005766 ns (at least 0), u_cross.event_valid[24]/QN to u_cross.u_boolean.fire[18]/D; 2 of 5595 endpoints miss, by 0.006506 ns in all
         fail hold/func/FF: -0.005472 ns (at least 0), trg_arm to u_record_out.arm/D; 2 of 5546 endpoints miss, by 0.01064 ns in all
         fail hold/shift/FF: -0.005472 ns (at least 0), trg_arm to u_record_out.arm/D; 2 of 5542 endpoints miss, by 0.01064 ns in all
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row saltarello_trg:lvs: remove the row
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_smp: 0.054325 ns (at most 0.04705), u_cross.u_boolean.reach[0][6]/CLK at 0.424, mean 0.3697; 79 of 585 port registers over
   SIGNOFF FAIL saltarello_trg (not signed off): 24 passed; failed: lvs, clocks, levels, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

LVS and DRC pass, so the taps beside the slot close T12's n-well, and the
LVS row is to be removed. The levels and record failures come from the
trial's build folder, which holds no slice sign-off run, and from
``signoff.csv``, which holds run C5's figures. Setup misses by 5.8 ps on two
endpoints. Two misses are new against T12. Hold misses by 5.5 ps at FF on the
input ``trg_arm`` into ``u_record_out.arm``. Port skew misses at SS, with 79
of 585 port registers more than 47.05 ps after the mean, the latest a
trigger register on the main tree at 424 ps against a mean of 369.7 ps. The
mean is set by the 516 ingress registers, which the tree stage holds 40 ps
ahead of the slices, and the trigger port registers on the main tree sit
after it. T12 passed the same check with the same settings, so the margin
was small.

The own checks of T13's top:

.. table:: Own checks of T13's top

   ============================== ======================================================
   Check                          Result
   ============================== ======================================================
   Scan shift, capture and shift  PASS, 20 chains
   Clock slew                     PASS, worst 77.7 ps (SS), 72.8 (TT), 70.2 ps (FF)
   Flat timing, SS func           FAIL, setup -5.8 ps
   Flat timing, FF shift          FAIL, hold -4.2 ps
   Flat timing, other four runs   PASS, hold +17.4 (SS shift), +3.7 (TT func), +1.7 (TT
                                  shift), +3.6 ps (FF func)
   Targets                        PASS, hold buffers 7.16% (reported without a limit at
                                  this commit)
   ============================== ======================================================

The clock slew, which T12 missed on one repeater input at 95.7 ps, passes at
every corner. The mean clock arrival at the top's registers
(``make own-clock-reference``) is 369.7, 279.5 and 227.5 ps for ``clk_smp``
and 101.7, 75.0 and 59.6 ps for ``clk_reg`` at SS, TT and FF.

4 Runs T14 and T15
==================

Both runs started from T13's placement and stopped after the global route.

T14 set the event tree's lead to 70 ps. Setup at global route came to
-9.1 ps (TNS -29.7 ps), against T13's -59.2 ps (TNS -555 ps), but hold fell
to -96.2 ps against -25.9 ps. The event registers also launch the copies of
stage 11 (``u_cross.position``, ``class_code`` and ``slow``), one register
each with no logic between, and those copies stay on the main tree. The
lead became hold on every one of them, and on the scan hops out of the event
registers. It would cost several hundred hold buffers, so T14 was not taken.

T15 put the copies of stage 11 on the event tree as well (736 registers)
with the same lead. The tree builder could not bring that tree ahead: it
reached 361 ps against a target of 332 ps, since a tree twice the size takes
a level more. Hold repair at the tree stage then resized 34 cells and
inserted only two buffers, and global route read setup -836 ps on
``u_slice0/cfg_wdata[9]``, where one BUFx3 read 1,183 ps on the estimate
across the slices. T15 was stopped there, and its cause was not followed
further.

The setup miss is therefore left to the clock structure of the next run:
a tree for the event registers and their stage-11 copies with a lead that
the tree can reach, or trigger registers on leaves no earlier than the event
registers. Neither has been run.

5 Runs T16 and T17
==================

Both runs started from T13's second repair round (``5_5_route_repair``) and
tried the two repair rounds that commits 596c686 and b79d904 add.

T16 ran the third round, which lifts the ingress tree when the latest port
register arrives more than 35 ps after the mean. It inserted two BUFx4 ahead
of ``clkbuf_south_clk_smp/A`` and took the ingress tree from 350 to 402 ps.
The mean arrival at the port registers became 405 ps, with the latest
34.6 ps after it. Setup after the round read -5.69 ps on
``u_cross.u_boolean.fire[18]`` and hold +2.49 ps at FF on
``u_record_out.arm``. The fourth round then stopped in ``repair_timing`` with RSZ-0074 on
``net9687``, the output of the third round's hold buffer ``hold9691``,
whose global route reached one of its two pins. Commit 82a0e3b lets the round go on
past such an error.

T17 ran the fourth round with useful skew (commit b79d904). It gave
``fire[18]``, ``fire[13]``, ``fire[16]``, ``fire[15]`` and ``fire[27]`` a
BUFx2 each ahead of their clock pins. On the estimate, setup came to
+10.0 ps and hold to +0.9 ps at ``u_record_out.arm``, where hold repair
reported that it could not fix the path within its margin. The machine was
shut down during T17's detailed route, so it has no routed figures and no
sign-off.

6 Not run or not checked
========================

T13 ran on C6's slice views, not on a slice rebuilt at its commit; run C7
rebuilt that slice at commit d638e60 and found it unchanged. T14 and T15 ran
to global route only, and T17 ended in its detailed route.
