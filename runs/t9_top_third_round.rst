..
   ============================================================================
   t9_top_third_round.rst : third repair round of the routed top
   ============================================================================

=======================================================
Runs T9a and T9: a Third Repair Round on the Routed Top
=======================================================

Two trials of a third repair round (``REPAIR_ROUND=3`` of
``flow/top_route_repair.tcl``, stage ``5_6_route_repair``) on run C3's
second-round top (``5_5_route_repair.odb``, C3's slice and views), made at
4 threads beside the clean run C4, with the scripts of the commit that
records them (T9a with its earlier rule, section 2). The round's input parasitics were C3's
extraction of that database, the same file as its final stage's SPEF. Neither
trial is part of a clean rebuild: T9 was finished by hand through its
final stage and GDS, and the sign-off command then ran on it in full.

1 What the round does
=====================

C3's final report and its sign-off agreed to the picosecond (setup
-30.4 ps at SS, hold -10.7 ps at FF), so the third round repairs on the
second round's extracted wires, and adds no clock repeaters and no tree
balance:

* **Port registers.** The registers that the sample clock's ports reach
  through logic alone (581 found in the database; sign-off counts 585) are
  grouped by their leaf buffer. A leaf whose port registers are early by
  more than 25 ps against their mean gets BUFx4 delay buffers ahead of its
  leaf buffer. In C3, 111 input registers sat 60 ps ahead of the mean.
* **Clock nets across the slices.** A clock net with a pin over 65 ps at SS
  takes a non-default rule and is routed again (three nets in C3: 75.1,
  77.0 and 90.8 ps).
* **Repair.** ``repair_design -slew_margin 20`` on the data nets, then
  setup repair with a 10 ps margin and hold repair with the 15 ps margin.
* **Route in a session of its own.** The stage writes its database after
  the incremental global route, and ``flow/top_route_finish.tcl`` routes,
  repairs antennas and fills it in a fresh OpenROAD session. On DRT-1231 it
  takes the wires off the nets of the pins without access, writes the
  database and routes it in another fresh session (three at most). Rounds 1
  and 2 use the same route script.

2 Run T9a: twice the width and spacing
=======================================

With the rule at twice the width and spacing on M4 to M7, the round added
its cells and the router went from 2,896 violations to 64 in five passes and
then kept 64 (63 Rect Only on M4 and M5, all on the three wide nets, and one
spacing). Every routing layer of the kit is rectangles only
(``LEF58_RECTONLY``). The run was stopped in its seventh pass.

3 Run T9: twice the spacing
============================

The rule keeps the layer's width and doubles the spacing. The round took
3,060 s on 4 threads (11.5 GB), with C4 sharing the machine.

* Port registers: 13 leaves of 16 port registers each were early, at 409 to
  443 ps against a mean of 472.4 ps on the flow's timing; 20 delay buffers
  put them at 464 to 469 ps, and the mean moved to 486.9 ps.
* Repair: 89 slew misses at the 20% margin (95 buffers, 5 resized), 24 setup
  endpoints (5 buffers, 32 cells resized, 28 of them by flavour), and 163
  hold endpoints (238 buffers). On its estimate the round ended at setup
  +8.4 ps and hold +15.0 ps.
* 358 cells added, 9 resized, 28 swapped in flavour; 710 nets routed again.
  The router went from 2,553 violations to 224, 162 and 0 in four passes; no
  antenna violation.

Then the final stage, the GDS and ``signoff run --only`` with two sets of
checks. The routed picture is ``runs/pictures/saltarello_trg_t9_routed.png``
(``flow/top_image.tcl``).

.. table:: Run T9 against C3's top (sign-off command unless marked own)

   ============================== ========================= =========================
   Item                           C3t                       T9
   ============================== ========================= =========================
   setup, SS func                 -30.4 ps, 20 endpoints    -8.1 ps, 1 endpoint
   hold, FF                       -10.7 ps, 47 endpoints    +14.3 ps (worst of all)
   hold, TT                       -0.075 ps, 1 endpoint     passes
   electrical (data slew)         25 pins, worst 184.3 ps   passes, no pin over
   port skew, SS                  59.8 ps, 148 of 585       59.1 ps, 36 of 585
   port skew, TT                  48.7 ps, 32 of 585        47.06 ps, 1 of 585
   router violations              145 in the session        0
   static drop                    1.43%                     1.43%
   own flat timing, SS func       setup -30.4 ps            setup -8.1 ps
   own flat timing, FF func       hold -21.6 ps             hold +4.0 ps
   own flat timing, TT func       hold -7.6 ps              setup +86.2, hold +14.5 ps
   own clock slew, SS             90.8 ps, 1 pin            93.5 ps, 1 pin
   ============================== ========================= =========================

The table's sign-off figures come from two runs with ``--only`` (slack,
clocks, electrical, parasitics and corners; then placement, grid,
equivalence, routing, LVS and IR drop), and the full run below gave the same.

* The last setup path is the one of C3: its launch leaf hangs below the
  repeaters of ``clknet_4_4_0_clk_smp``, and its clock arrives 117 ps
  after the capture register's.
* The port skew left at SS is on registers that the round does not move:
  the worst, ``u_cross.u_boolean.reach[2][8]/CLK`` at 385 ps against a mean
  of 444 ps, hangs on ``clkbuf_leaf_17_clk_smp``, which the round did not
  delay; whether the round's search (581 registers against sign-off's 585)
  missed it was not traced. At TT the
  one register over (``u_ingress.data_q[140]``) is late, by 0.01 ps.
* Twice the spacing did not lower the clock slew: the net that crosses the
  slices to ``clkrep_6512912/A`` read 93.5 ps at SS, where it read 90.8 ps.
  The channels hold no rows, so no buffer can stand on that way.

Full sign-off
-------------

``signoff run -j 4 --record signoff/saltarello_trg.toml`` then ran on T9's
top in a copy of the checkout, with C3's slice, its views and its recorded
slice sign-off (``SIGNOFF PASS trg_slice``), from 09:52 to 10:57 beside C4::

    SIGNOFF OPEN saltarello_trg (not signed off): 26 passed; open: slack, clocks;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed: DRC (116 of the die's 578 windows drawn), LVS,
drop (1.43%), electrical, equivalence, gate-level simulation, coverage,
mutants (two survivors, as in C3), levels and the rest. Its figures replaced
C3's top rows in ``signoff.csv``. The own hold-buffer check reads 6,952 hold
buffers, 507.3 um2, 16.8% of the top's cell area (C3's top before the round
was not measured; T6 15.4%).

4 C3's leftover router violations
=================================

C3's second-round top, read into a fresh session and given one pass of the
detailed router (``detailed_route -droute_end_iter 1``, 2,371 s on 4
threads), showed 38 violations, all Metal Spacing on M1 (8) and M2 (30)
against VSS, where the second round's own session reported 145. The
sign-off DRC of C3t drew 116 of the die's 578 windows and found none.
