..
   ============================================================================
   t7_t8_top_margin_and_tree.rst : top hold margin, kept wires, gate repeaters
   ============================================================================

=====================================================================
Runs T7 and T8: Top Hold Margin, Kept Wires and Clock-Gate Repeaters
=====================================================================

Two experiments on the top, each on an earlier run's database and the S4
slice's views, made beside the clean rebuild C3 at 4 threads (3 for T8c).
Neither is a sign-off run.

1 Run T7: second repair round with a 15 ps hold margin
=======================================================

Run T7 repeats the second round of ``flow/top_route_repair.tcl`` on run
T6's first-round database (``5_4_route_repair.odb``, with the SPEF that T6
extracted from it), with the script of commit 9743b5b: the top's hold margin
is 15 ps (``flow/top_config.tcl``, as Specification 10.4 sets it), and a cell
swapped between threshold-voltage flavours, which keeps its outline, pins and
place, keeps its wires. The kit's L, R and SL cells differ only in their
implant layers; a comparison of the three LEF files, with those layer names
made equal, found no other difference in any of the 212 cells.

The round took 3,397 s on 4 threads. It added 1,500 cells (``repair_timing``
reports 590 hold buffers), resized 50, swapped 134 in flavour without a new
route, removed 33, and routed 2,889 nets again; the route ended with 0
violations and 0 antenna violations. The final stage then ran on it, and
``signoff run --only slack,electrical,clocks`` ran on a copy of the top's
configuration that names T7's database (not recorded: a run with ``--only``
is no sign-off).

.. table:: Run T6 against run T7 (sign-off command, extracted)

   ========================================== ==================== ====================
   Figure                                     T6                   T7
   ========================================== ==================== ====================
   Setup WNS at SS, func, ps                  -54.9 (39 endpoints) -58.8 (46 endpoints)
   Output setup at SS (scan_out), ps          -8.4 (6 of 116)      -5.7 (4 of 116)
   Hold WNS at FF, ps                         -6.0 (33 endpoints)  -0.15 (1 endpoint)
   Port skew, clk_smp at SS, ps (limit 47.1)  63.9 (274 of 585)    63.0 (274 of 585)
   Clock pin slew at TT, ps (limit 60)        87.6 (1 pin)         87.3 (1 pin)
   Data slew at SS, ps (limit 160)            173.8, 6 pins        174.4, 6 pins
   ========================================== ==================== ====================

The 15 ps margin cleared all but one hold endpoint
(``u_slice0/evt_pos[35]`` to ``u_cross.event_pos[35]``, -0.15 ps at FF).
The six data pins over 160 ps (worst ``place6026/A``) are the same six pins
as in T6 although T7 did not route the swapped cells' nets again, so the
T6 record's guess that the second round's new routes made them is wrong:
they were there before that round. Where they come from has not been
traced.

2 Run T8: repeaters ahead of the clock gates in the tree stage
===============================================================

In run T5 the tree stage moved clock gates up the tree to nets up to
150 um away, and their routed wires read up to 209 ps of slew. Run T8 tried
two changes in ``flow/top_cts.tcl``, from T5's placed database
(``3_4_detail_place.odb``):

* ``clock_tree_synthesis -distance_between_buffers 40``, and
* a chain of BUFx12f repeaters, at most 40 um apart on a path clear of the
  slices, from the driver of the net that a gate climbs to, to the gate's
  clock input, counted in the climb: a gate climbs further while its
  registers are still late with the repeaters in place, and delay buffers
  close the remaining gap.

At the tree stage (placement estimate, clock wires at M5's resistance) the
repeaters changed little: 34 of them, one gate climbed to the port's net
over 6, and the gated groups' mean arrivals ended 1 ps early to 29 ps late
against the ungated registers (283.6 ps; figures of T8b, whose tree stage
differs only in the buffer distance, and T8's were alike), where T5's tree
stage left them 18 ps early to 33 ps late. The global route said otherwise. Its
estimate put the ungated registers at 724.2 ps, against 480.1 ps in T5, and
the worst setup path at -1,727 ps before repair. The stage was stopped.

Run T8b kept the repeaters and dropped the buffer distance. The tree stage
gave the same ungated mean as T5 (283.6 ps), and the global route:

.. table:: Global route of the top, T5's placement (first report of the stage)

   ==================================== ========= ========= =========
   Figure                               T5        T8b       T8c
   ==================================== ========= ========= =========
   Hold margin in the tree stage, ps    10        15        15
   Gate repeaters                       none      34        none
   Total wire length, um                265,890   308,898   266,572
   M5 usage                             6.74%     11.88%    n/a
   Ungated registers at, ps             480.1     606.9     468.4
   Worst setup before repair, ps        -81.8     -1,358.7  -92.6
   Worst hold before repair, ps         -116.2    -614.0    -125.2
   ==================================== ========= ========= =========

T8b's worst path runs through two nets that the global route detoured: a
tree net with 340 ps of wire delay (``clkbuf_2_1_0_clk_smp`` drives
76.9 fF) and a data net with 1,155 ps (``place5001``, 109.7 fF). Run T8c,
the tree stage as committed (15 ps margin, no repeaters), routed like T5,
so the repeaters, and not the larger hold margin, brought the longer
routes. Why 34 repeaters add 43,000 um of wire has not been found; the
global-route congestion map of T8b was not read. The repeaters are not in
the flow. T8 and T8b took 917 s and 1,001 s for the tree and route stages.

3 What the runs leave
=====================

* The top's worst setup paths start at registers that the tree stage hangs
  on upper nets (T6 and T7: ``u_cross.event_valid[31]`` behind
  ``clknet_4_9_0_clk_smp``), and the gates' long nets remain. The next
  attempt should read T8b's congestion map before anything else.
* The six data pins over 160 ps are untraced.
* The hold margin of 15 ps is in the flow from commit 9743b5b. The clean
  rebuild C3 carried it through the top's tree stage (1,698 hold buffers)
  and repaired hold to +15.0 ps on the estimate in its second round, whose
  route met DRT-1231 and ended with 145 router violations
  (``c3_clean_signoff.rst``).
