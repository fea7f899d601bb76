..
   ============================================================================
   t6_top_route_repair.rst : clock and timing repair on the routed top
   ============================================================================

==================================================
Run T6: Clock and Timing Repair on the Routed Top
==================================================

Run T6 starts from the routed top of run T5 (``5_3_detail_route.odb``, S4
views) and repairs it on its own extracted wires, in two rounds of
``flow/top_route_repair.tcl``, each closed by an incremental route. The
script ran from a copy of its text at commit 5c61dab; the stage was run by
hand with the thread counts of the make rules (12 for both rounds, 8 for
the final stage).

1 Cause
=======

T5 missed on its clock tree. The tree builder left nets of 90 to 200 um in
the strip above the slices, out to the clock gates at its east end, and the
routed wires gave 100 to 209 ps of slew at their far pins (the root net
``clknet_0_clk_smp`` reached three gates 150 um away). The slow edges made
the leaf buffers late and uneven, which gave both the setup miss
(``u_cross.u_boolean.fire[1]`` to ``u_cross.fire_pos[2]``, launched late
behind a leaf buffer with 182 ps at its input) and most hold misses, and no
timing repair had run after the tree stage.

2 The stages
============

Each round extracts its input in a session of its own, reads the SPEF for
both corners, and estimates only the nets that it changes (placement
estimate, clock wires at M5's resistance). Fill is removed first and
replaced before the route.

* **Clock repeaters.** Every net of the clock network whose far pins read
  more than 55 ps at SS gets a BUFx12f at the centre of each cluster of far
  pins (25 um radius), and repeaters back to the driver at most 40 um apart
  along an L path that avoids the slices and macros.
* **Balance.** The top's registers are set against the slices' pin arrival
  plus their insertion from the slow view (287.8 ps), by delay buffers
  ahead of the top's root or of the slices' feed, whichever is early. Each
  gated group is then set against the ungated registers of its clock by
  delay buffers ahead of its gate. Only early groups are moved.
* **Timing repair** (second round only): ``repair_timing -setup`` with
  10 ps of margin, then ``repair_timing -hold`` with the flow's 10 ps.
* **Route.** Unchanged cells are locked around ``detailed_placement``. The
  changed nets lose their wires, the incremental global route takes them,
  and ``detailed_route`` runs on 12 threads, then antennas and fill.

The first attempt ran clock and timing repair in one round, and the route
then read -22.7 ps of setup and -24.8 ps of hold at FF: the new clock nets
had been estimated up to 50 ps off their routed delay (the top's registers
came 48 ps later than estimated), so the hold repair had worked on the
wrong clock. With the kit's clock wire resistance in place of M5's the
estimate erred the other way and hold repair asked for 1,475 buffers; that
attempt was stopped before its route. Clock and timing repair were then
split into the two rounds.

The incremental route needed two workarounds, both in the script:

* ``repair_timing`` stopped with GRT-0703 when the incremental route was
  started before it, so the route starts after the repair, and one pin of
  each changed net is disconnected and connected again to mark it.
* Nets made by the repair were unknown to the incremental route and were
  left without a route (900 nets, found by ``design_is_routed``). Each new
  net is now made again after the route starts.

A further attempt of the first round was lost after 30 minutes because the
script was edited while openroad was reading it. The stage scripts are now
run from a frozen copy.

3 Results
=========

The first round added 56 cells, all clock repeaters (its log counts 57
insertions; the difference was not traced), routed 74 nets again, and took
1,697 s.
Its balance found the top's registers at 389.9 ps and the slices at
390.1 ps on the estimate, so it added no delay. The second round added 4
clock repeaters, one delay buffer ahead of the slices' feed, 18 setup
buffers and 929 hold buffers (``repair_timing`` reports 172 insertions,
most of them chains), resized 184 cells, removed 33 buffers, routed 2,218
nets again, and took 1,999 s. Both routes ended with 0 violations and 0
antenna violations, and every net was routed.

The figures below are the flow's final reports (``6_final.summary``,
extracted, both corners in one session) and the project's own clock-slew
check on the final netlist and SPEF.

.. table:: Run T5 against run T6

   ==================================== ============ ============== ============
   Figure                               T5           T6, round 1    T6
   ==================================== ============ ============== ============
   Setup WNS at SS, ps                  -65.6        -72.0          -54.9
   Setup TNS at SS, ps                  -1,652       -3,111         -950
   Hold WNS at FF, ps                   -32.5        -51.9          -6.0
   Hold WNS at SS, ps                   -10.4        -33.9          +27.0
   Clock pins over 80 ps at SS          71           n/a            3
   Worst clock-pin slew at SS, ps       209.1        n/a            92.0
   Cells, fill and taps aside           23,934       n/a            24,909
   Data nets over 120 ps at SS          133          n/a            134
   Hold endpoints under +5 ps at FF     188          n/a            96
   ==================================== ============ ============== ============

The round-1 column is the second round's input report, before its repair.

The worst setup path now runs from ``u_cross.event_valid[31]``, whose clock
passes three new repeaters under ``clknet_4_9_0_clk_smp`` (57, 23 and 20 ps
at SS) and arrives at 439.5 ps, to ``u_cross.u_boolean.fire[12]``, clocked
at 288.1 ps. The repeaters bound the slew, but they made that branch 100 ps
later than its neighbours, and the balance sets only the slices, the root
and the gated groups, not the ungated leaves. The worst hold miss
(``u_cross.event_class[20]``, -6.0 ps at FF) is a slice-to-top path. The
three clock pins left over 80 ps (92.0 ps at
``u_cross.class_code[3][23]/CLK``, a register that the tree builder hung on
``clknet_4_9_0_clk_smp``, and the inputs of ``clkrep_51`` and ``clkrep_4``)
sit on nets whose routed wire was slower than its estimate.

The second round's balance overshot: the slices were 6.5 ps early, one
BUFx4 (28 ps) went in ahead of their feed, and they ended 22 ps after the
top's registers at SS. The first guess of a delay buffer's step is now
25 ps, so such a gap is left alone; this change postdates the run.

4 Sign-off and own checks
=========================

``signoff run signoff/saltarello_trg.toml --record -j 10`` (00:07 to 00:44
UTC, beside other runs) ended::

    SIGNOFF OPEN saltarello_trg (not signed off): 26 passed; open: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every miss is an open item in ``signoff/pending``:

* **slack**: setup -54.9 ps at SS in func (39 endpoints), scan-out output
  setup -8.4 ps at SS (6 of 116), hold -6.0 ps at FF in both modes (33
  endpoints, ``u_slice0/evt_class[20]`` to ``u_cross.event_class[20]``).
* **electrical**: 6 data pins over 160 ps at SS, worst 173.8 ps at
  ``place6026/A``, on nets that the second round routed again. No clock pin
  is over.
* **clocks**: port skew on ``clk_smp`` 63.9 ps at SS and 51.3 ps at TT
  against 47.1 ps (274 and 59 of 585 port registers), and clock pin slew
  87.6 ps at TT against 60 ps at ``u_cross.class_code[3][23]/CLK``.

Passed: lock, placement, size, grid, design, structure, parasitics,
corners, equiv, bench, crossings, constrained, exceptions, sdc, rtl, macros,
routing, gatesim, coverage, power, lvs, ir, mutants (28 of 30, with the
held-read test; the two survivors are those described in run F1), drc,
levels and goals.

.. table:: Own checks of run T6 (logs under ``build/own``)

   ======================== ======== ==============================================
   Check                    Verdict  Figure
   ======================== ======== ==============================================
   Scan shift, top          PASS     20 chains, 822 edges shifted
   Clock slew, top          FAIL     SS: 3 pins over 80 ps, worst 92.0 ps; TT
                                     and FF: 2, 87.6 and 86.8 ps; both modes
   Flat timing              FAIL     setup -54.9 ps SS func; hold -16.4 ps FF
                                     func; SS, TT and FF shift and TT func pass
                                     (hold +0.2 ps at FF shift)
   Targets                  PASS     top hold buffers 6,261, 456.7 um2, 15.4% of
                                     the top's cell area (8% after the ECO)
   ======================== ======== ==============================================

Flat hold at FF is 10 ps worse than the top alone on the same endpoint
(``u_cross.event_class[20]``, -16.4 against -6.0 ps), since the slice's
clock-to-output in its flat netlist and SPEF is faster than in its view.

5 What the run leaves
=====================

* The clock repeaters belong in the tree stage. ``clock_tree_synthesis``
  with a buffer distance would place them and count them in its balance,
  where the repair stage now leaves the ungated branches behind them late.
* The second round routes again every net of a resized cell, threshold
  swaps included, whose pins do not move. Those nets need no new route,
  and the new routes brought the six data-slew misses.
* The top repairs hold with a 10 ps margin (``flow/top_config.tcl``), below
  the 15 ps that the specification sets in section 10.4 to cover the flat
  timing difference. Hold at the slice boundary needs that margin, or hold
  repair on the flat netlist.
* The ECO stage of the production stepping has not been started.
