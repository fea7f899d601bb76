..
   ============================================================================
   t10_top_clock_trunk.rst : the sample clock's trunk and ingress tree
   ============================================================================

==================================================
Run T10: Sample Clock Trunk and Ingress Tree
==================================================

The sample clock enters at the centre of the south edge, in the channel
between slices 1 and 2. The 516 ingress registers stand in the strip under
the slices and the rest of the top's registers north of them or in the east
column. The tree builder put all of them on one H-tree, which ran clock nets
north and south across the slices. The channels have no rows, so no repeater
can stand on such a net, and after three repair rounds one of them
(``clkrep_6512912/A``, run T9) still read 93.5 ps against the 80 ps clock
slew limit. The same tree gave the ingress leaves the late arrivals behind
the port skew misses of runs C4 and T9.

1 Change
========

* The tree stage hangs the ingress registers on a buffer beside the clock
  port, whose net gets a tree of its own in the south strip. While the trees
  are built that buffer stays off the sample clock's net, under a clock of
  its own, since the tree builder otherwise made it a sink of the main tree
  at its third level (the first attempt, which put the ingress registers
  115 ps after the rest).
* The main tree and the clock gates hang on a buffer at the north end of the
  centre channel. Its input comes from a buffer at the south end through a
  repeater in the middle of the channel, so that each of the two wires has
  one load and half the channel's length.
* The floorplan keeps four rows at the middle of the centre channel, under
  a placement blockage that leaves out their end caps and one slot of the
  repeater's width, where the tree stage fixes the repeater.
* Each tree on the port buffer's net (main, ingress) gets its own root
  delay, at the tree stage, at global route and in the first two repair
  rounds, in place of one delay chain for the whole top.

2 Result at the tree and at global route
========================================

T10 ran the top from its floorplan to the end of global route on 4 threads,
with run C4's synthesized netlist and C4's slice views.
It was judged against C4's own stages; it has not been detail-routed or
signed off. The crossing count, the arrival spreads and the clock slews at
the tree are from a scratch script on the stage's database, with placement
parasitics and clock wires estimated on M5.

The following table sets T10 against C4 at the same stages.

.. table:: Top at the tree and global route, T10 against C4

   ========================================== ================= =================
   Figure                                     C4                T10
   ========================================== ================= =================
   Clock nets across the slices, tree stage   8                 0
   Trunk slew at the north buffer, tree       n/a               36.9 ps
   Ingress arrivals, tree (SS)                391.5 to 448.3    390.3 to 422.4
   Other register arrivals, tree (SS)         330.4 to 469.6    364.1 to 459.2
   Clock pins over 80 ps, tree (estimate)     75 (worst 193.6)  37 (worst 215.0)
   Setup at the tree stage                    +14.2 ps          +5.0 ps
   Hold at the tree stage                     -1.6 ps           +11.5 ps
   Setup after global route (SS)              -75.9 ps          -93.6 ps
   TNS after global route                     -1,559 ps         -3,969 ps
   Hold after global route (FF)               -105.7 ps         -37.5 ps
   Worst clock pin slew after global route    444.5 ps          320.4 ps
   Global route overflow                      0                 0
   Cell area after global route               2,981 um2         2,849 um2
   ========================================== ================= =================

* No clock net crosses the slices any more. The worst clock pins at global
  route (``u_reg_bridge.u_rdata_gate`` and ``u_command_gate``, 320 ps) lie
  on a net from the main root to the east column, where rows stand and the
  first repair round places clock repeaters. C4's worst (444.5 ps at
  ``clkbuf_leaf_101_clk_smp/A``) was a net across the slices.
* The ingress registers' arrivals span 32 ps in place of 57 ps, and hold at
  FF after global route improves by 68 ps. C4's worst hold pin was an
  ingress register (``u_ingress.data_q[385]/D``).
* Setup after global route is worse. The three worst endpoints are paths
  from ``scan_en`` to the clock gates' ``SE`` pins (-93.6 ps), which the
  flow times with ``scan_en`` free and sign-off holds at 0 in the functional
  mode. The worst path between registers is
  ``u_cross.event_valid[21]`` to ``u_cross.u_boolean.fire[13]``
  (-61.9 ps), where C4's was -75.9 ps on ``fire[14]``. The TNS rises by
  2,410 ps, and how much of that the repair rounds take back was not
  measured.

A variant without the channel repeater, one buffer driving the whole
channel, gave 96.6 ps at the north buffer's input on the same estimate, and
after global route setup -82.4 ps (TNS -1,976 ps) and hold -14.5 ps. That
wire alone would break the slew limit, so the repeater stays.

3 After detailed routing
========================

T10's global route was then detail-routed on 3 threads (4,510 s, 0 router
violations) and extracted by a scratch script with the flow's extraction
rules, the same steps that open the first repair round. C4's figures are
that round's input report.

.. table:: Top after detailed routing, extracted, before the repair rounds

   ========================================== ================= =================
   Figure                                     C4                T10
   ========================================== ================= =================
   Setup at SS                                -29.6 ps          -45.0 ps
   TNS                                        -226 ps           -609 ps
   Hold at FF                                 -44.7 ps          -14.1 ps
   Trunk pins (channel, north buffer)         n/a               27.3, 24.2 ps
   ========================================== ================= =================

T10's worst setup path is ``u_cross.u_boolean.fire[13]``, and 34 clock pins
read over 80 ps before the repair rounds (worst 219.6 ps at
``delaybuf_gate7321/A``, a gate's delay buffer in the north strip). The
trunk stays well inside the limit once routed. Setup starts 15 ps worse than
C4's, which the repair rounds have to take back.

4 Not done
==========

T10 stopped after detailed routing. The three repair rounds and sign-off of
this tree have not run, so its effect on port skew, on the last setup path
and on the routed clock slews after repair is not known. The next
``make signoff`` from a clean checkout takes it through.
