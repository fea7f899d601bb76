..
   ============================================================================
   e6_top_eco_rounds.rst : top production ECO, runs E6 to E12
   ============================================================================

==============================================
Runs E6 to E12: Top production ECO in rounds
==============================================

Runs E6 to E12 take the top's production ECO (10 ps of hold uncertainty,
120 ps of data slew) on run C8t's routed top with run E3's slice views,
each in a scratch build folder beside the clean run C9, at 4 threads. Run
E5 (``e3_production_eco.rst``) had lost setup in its route: -21.2 ps at SS
after the route where the repair's estimate read +2.4 ps. These runs find
the cause and make the ECO stage repair until its global routes meet.
Their three or four sessions were run by hand, in the order that ``make
top-eco`` runs them, on the scripts of the commit named with each.

1 The estimate of the ECO's nets (E6, E7)
=========================================

The repair times the nets that it makes or changes on the placement
estimate and every other net on the routed input's extraction. On E5's
routed result, its 564 new nets read, against their extraction:

.. code-block:: text

   nets 564  cap ext 4460.5 est 3460.6 fF  wire delay sum ext 3277.0 est 1918.4 ps

   scale  cap ratio median   delay residual mean, sd   nets over 8 fF: mean, sd, max
   1.0    1.22               2.4, 3.9 ps               5.7, 6.0, 25.7 ps
   1.3    0.94               0.1, 3.2 ps               0.3, 5.7, 17.1 ps

With resistance and capacitance each 1.3 times the kit's, the estimate's
wire delay matches the extraction in the mean. Run E6 adds that scale and
a setup margin of 10 ps (one standard deviation over about three long new
nets). Its repair read +1.5 ps of setup after hold repair, which was given
no setup margin; run E7 gives hold repair the 10 ps and reads +10.1 ps on
the estimate (repair session only). E6's route:

.. code-block:: text

   Figure                                   Before   Repaired     Routed
   Hold WNS at FF, 10 ps (ps)                 -3.7        5.2        3.8
   Setup WNS at SS (ps)                        2.3        1.5      -14.2
   Worst data slew (ps)                      141.3      109.0      117.8
   Data nets over 120 ps                        68          0          0

   u_cross.u_boolean.fire[14]/D (SDFHx1_ASAP7_75t_L) 1254.87 1269.04  -14.17 (VIOLATED)

The scale cured the slew (no data net over 120 ps), but not setup. 474
cells changed (2.30% of 20,587), 740 nets routed again, 1,496 s of
detailed route.

2 The cause: old guides on changed nets (E8, E9)
================================================

E6's worst path runs from ``wire9634`` (BUFx16f) through the new slew
buffer ``wire9850`` to ``u_cross.u_boolean._7100_``, 67 um west along the
strip north of the slices. The new buffer's net was routed along the
die's north edge (its guides run on M2 at y = 165 um from x = 179 to
212 um), and ``wire9634``'s own net kept the guides of its old loads,
90 um away: the incremental global route had kept the old route of every
net whose pins the repair changed, since those nets were only marked
dirty (one pin disconnected and connected again).

Run E8 times the changes on their global routes in the repair's session
before writing its database. The session read setup +10.5 ps there, and
the route came out at -13.6 ps on ``fire[10]``, the same path. Two things
were wrong. First, ``read_spef`` drops the parasitics of every net that
its file lacks: the estimate of a new net's global route (21.0 fF) fell to
its pins' 1.6 fF once the input's SPEF was read. The stage now writes one
file: the input's SPEF without the changed nets, and the changed nets from
the estimate's own SPEF (``estimate_parasitics -global_routing
-spef_file``), taken to the input's units. Second, a fresh session on
E8's global routes read -3.7 ps on ``fire[10]``, with ``wire9634``'s net at
2.2 fF on its old guides; the detailed route, following them, made it
8.3 fF.

Run E9 makes every changed net again after the incremental route starts,
so that it is routed from scratch. A fresh session on E9's global routes
reads ``wire9634``'s net at 6.8 fF and setup -13.0 ps, with 4 nets
(11 pins) over 120 ps. The route:

.. code-block:: text

   eco: routed, worst data slew 144.5 ps, 11 pins and 4 nets over the limit, 32 nets over the target,
        hold 4.3 / 12.4 / 24.1 ps at FF / TT / SS, setup -3.9 ps at SS, 21017 cells

   u_cross.u_boolean.fire[10]/D (SDFHx1_ASAP7_75t_L) 1251.61 1255.49   -3.88 (VIOLATED)
   u_cross._3741_/A                      120.00  144.52  -24.52 (VIOLATED)

So the global routes, read in a fresh session, find the slew misses that
the detailed route finds (the same 4 nets and 11 pins), and read setup
9.1 ps short of it. In the repair's own session, they read what the
placement estimate read (+10.5 ps): the nets that a session has changed are
estimated again from placement when it is timed.

3 Rounds on the global routes (E10, E11, E12)
=============================================

The stage gains a session, ``top_eco_rounds.tcl``, that opens the globally
routed result afresh, times the changed nets on their global routes and
every other net on the extraction, and, where that misses setup, slew or
hold, repairs again, legalises, fills, routes the round's changes
incrementally, and starts the next round in a new session.

* Run E10 repaired each round with the resizer's nets on the placement
  estimate. Round 0 read -13.0 ps and 4 nets over 120 ps, repaired them
  with 11 buffers and 2 resized cells, and round 1 read -8.0 ps and no net
  over 120 ps. Its third session stopped on a script edit made while it
  ran, so E10 was not routed.
* Run E11 repaired with the resizer on incremental global routes
  (``est::set_parasitics_src global_routing``). It stopped at once on a net
  of the routed input whose guides miss pins::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_cross.u_sequence._6807_/Y'
     and net 'u_cross.u_sequence._3172_' at grid (239685, 162165): found route to 1 pins, expected 8

  so the rounds keep the placement estimate for the nets that they change,
  and go on until the global routes meet.
* Run E12, on the scripts of commit 83f19dc (rounds while the global
  routes read setup under zero, slew or hold misses, at most four), on
  E10's first session:

.. code-block:: text

   eco: globally routed, round 0, worst data slew 178.1 ps, 11 pins and 4 nets over the limit, setup -13.0 ps at SS
   eco: round 0 on the global routes: 11 cells added, 2 resized, 0 moved, 0 removed, 20 nets to route again
   eco: globally routed, round 1, worst data slew 119.8 ps, 0 pins and 0 nets over the limit, setup -8.0 ps at SS
   eco: round 1 on the global routes: 0 cells added, 2 resized, 0 moved, 0 removed, 3 nets to route again
   eco: globally routed, round 2, worst data slew 107.9 ps, 0 pins and 0 nets over the limit,
        hold 4.6 / 12.7 / 24.6 ps at FF / TT / SS, setup 10.5 ps at SS
   eco: 442 cells added, 46 resized (10 in flavour only), 0 moved, 1 removed, 489 of 617 allowed

Its detailed route (1,475 s at 4 threads) met setup and hold and missed slew by
1.2 ps on one net:

.. code-block:: text

   Figure                                   Before   Repaired     Routed
   Hold WNS at FF, 10 ps (ps)                 -3.7        5.2        4.7
   Hold WNS at TT, 10 ps (ps)                  6.7       13.6       12.9
   Hold WNS at SS, 10 ps (ps)                 22.1       25.8       24.8
   Setup WNS at SS (ps)                        2.3       10.1       13.1
   Worst data slew (ps)                      141.3      109.0      121.2
   Data nets over 120 ps                        68          0          1

   Error: eco_final.tcl, 190 ECO result misses: 2 data pins over 120 ps

   u_cross.u_sequence._4201_/A           120.00  121.15   -1.15 (VIOLATED)
   place3919/A                           120.00  121.12   -1.12 (VIOLATED)

The net, ``net3920`` from ``place3920`` (BUFx3) 75 um east to its two loads,
is one that the ECO did not touch: the routed base reads it at 16.2 fF
and 101.0 ps, and the router, rerouting around the ECO's nets, made it
19.5 fF. Setup came out 2.6 ps better than the global routes read, where
run E9's came out 9.1 ps better.

4 Mend after the route (E12 with commit 1fac835)
================================================

Commit 1fac835 adds a session between the detailed route and the final
one: it extracts the routed database, and for each data net whose loads
are over 120 ps swaps its driver to a faster threshold-voltage flavour of
the same cell, which keeps the outline, pins and wires, if the loads then
meet the limit and setup at SS and hold at FF stay at zero or better. The
swaps are applied in a second session to the routed database as written.
On E12's route::

   mend: 1 nets over 120 ps, setup 13.1 ps at SS, hold 4.7 ps at FF
   mend: place3920 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, net3920 from 121.2 to 111.3 ps
   mend: 1 swaps, 0 nets left, setup 13.1 ps at SS, hold 4.7 ps at FF

and E12's final session on the mended database then meets every figure of
the production stepping:

.. code-block:: text

   Figure                                   Before   Repaired     Routed
   Hold WNS at FF, 10 ps (ps)                 -3.7        5.2        4.7
   Setup WNS at SS (ps)                        2.3       10.1       13.1
   Worst data slew (ps)                      141.3      109.0      115.2
   Data nets over 120 ps                        68          0          0
   Hold buffers, % of cell area               7.21       7.09       7.09
   Changed, % of standard cells                                     2.38  (490 of 20,587: 442 added, 47 resized, 1 removed)

E12 was not signed off; ``make top-eco`` builds the same stage from a
checkout (run C9e in ``c9_clean_signoff.rst``).

4 Not run or not checked
========================

None of runs E6 to E12 was signed off; they ran outside ``make``, in
scratch folders, on C8t's top, and E12's mend and final session were run
by hand again after its route. Their change counts are against C8t's
routed top. E7 and E11 did not reach a route, and E10 stopped in its third
session.
