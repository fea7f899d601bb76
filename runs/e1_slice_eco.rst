..
   ============================================================================
   e1_slice_eco.rst : the production stepping's ECO on the routed slice
   ============================================================================

==========================================
Run E1: Production ECO of the Slice
==========================================

The production stepping takes 10 ps of hold uncertainty (base 5 ps) and a
data slew limit of 120 ps (base 160 ps) by ECO on the routed slice
(Saltarello-TRG Specification, section 10.4). Run E1 is ``make slice-eco``
on the routed slice of run C5 (its ``6_final.odb`` and ``6_final.spef``,
copied into a build folder of its own), at NUM_THREADS=3 on a shared
machine, with the stage's scripts of the commit that records it; its final
session was run again, alone, after the port-net fix of commit 023edf2.

1 Constraints
=============

The production SDCs (``constraints/trg_slice_eco_func.sdc``,
``_shift.sdc`` and ``_flow.sdc`` with ``scan_en`` free) set the production
figures and then read the base mode files, whose common file takes them in
place of its defaults. ``write_sdc`` of the base func, shift, flow and views
modes is the same, byte for byte, before and after the change.

The slice's fixes must hold in all four placements, so the minimum port
delays are the worst that any slice sees in the routed top of run C5.
``scripts/slice_boundary.tcl`` times that top flat, with each slice on its
own netlist and SPEF, and gives each slice port the delay that the slice's
SDC would state, relative to the mean clock arrival at that slice's
registers.

.. table:: Worst minimum port delay over the four slices, run C5

   ================ ====== ============ ============ =========================
   Ports            Dir    FF (ps)      SS (ps)      Production SDC
   ================ ====== ============ ============ =========================
   sample inputs    in     +41.3        +59.7        0 (base)
   register bus     in     +79.3        +126.4       0 (base)
   scan inputs      in     +19.0        +19.2        0 (base)
   register bus     out    -14.2        +8.5         -15
   events           out    -63.6        -68.7        -69
   scan outputs     out    +15.2        +40.7        0 (base)
   ================ ====== ============ ============ =========================

A negative output delay is a top register clocked after the slice's mean
arrival: the event registers of ``u_cross`` take ``evt_valid[2]`` of
``u_slice1`` 68.7 ps late at SS. Where every slice sees a positive figure
the base's 0 stays, since it is harder. The maximum delays keep the
specification's budgets. The same script gives what the top uses of them:
up to 734 ps on the register bus inputs at SS against 456.5 ps, which the
top's flat timing carries, not the slice.

2 Result
========

.. table:: Slice of run C5 before and after the ECO (production SDC, scan_en free)

   ================================ ========== ========== ==========
   Figure                           Before     Repaired   Routed
   ================================ ========== ========== ==========
   Hold WNS at FF, 10 ps            -45.3      +5.0       +5.9
   Hold WNS at TT, 10 ps            -33.1      +13.8      +13.7
   Hold WNS at SS, 10 ps            -12.2      +27.8      +27.5
   Setup WNS at SS                  +34.4      +34.4      +34.6
   Worst data slew (ps)             133.1      102.0      110.3
   Data nets over 120 ps            7          0          0
   Data pins over 120 ps            16         0          0
   Standard cells                   31,972     32,575     32,575
   Hold buffers                     1,784      2,213      2,213
   Hold buffers, share of area      3.19%      3.91%      3.91%
   ================================ ========== ========== ==========

Before is the routed input with its SPEF; Repaired the same with the
changed nets estimated from placement; Routed is extracted after the
incremental route. Hold before the ECO misses at every corner because of
the minimum output delays of section 1; with the base's 0 the slice's
hold at FF would read +6.9 ps (+11.9 ps less the added 5 ps).

The ECO added 603 cells (429 hold buffers, 95 wire and 79 slew buffers)
and resized 10, and moved none: 613 changed cells, 1.92% of 31,972 against
3%. 989 nets were routed again. The router met no DRT-1231, ended with 0
violations after five passes (1,890, 427, 349, 6 and 0 markers), and
check_antennas found nothing.

.. table:: Wall time at NUM_THREADS=3

   ===================================== ==========
   Session                               Time
   ===================================== ==========
   Repair, placement, global route       172 s
   Detailed route                        5,474 s
   Files, extraction, report             120 s
   GDS                                   11 s
   ===================================== ==========

The detailed route is the whole cost, 85 minutes of it in its passes
(28, 26, 17 and 14 minutes, and 14 s for the last), each of the first
four over the whole die, as in a route from scratch (run C5's took 62
minutes at 8 threads). Pin access took 5 minutes more.

3 Sign-off
==========

``signoff run signoff/trg_slice_eco.toml`` on the ECO revision: slack
passes in both modes at every corner (setup +34.6 ps at SS, hold +5.7 ps
at FF with 10 ps), electrical passes against 120 ps, and frozen passes on
the clock tree, ports, pins and their order, the outline and the logic
against ``6_final.odb``. The command counts 603 cells added, 10 resized and
4 moved (the four resized cells that legalisation shifted, which the
stage's report counts as resized only) and 1,281 nets rerouted, against
the stage's 989; its goal on changed cells reads 1.93% against 3%.
The whole run, drc included, ends ``SIGNOFF PASS trg_slice_eco: 28
passed; not applicable: lock, antenna, rebuilt, levels, faults, record``
(1,733 s at -j 3 on the shared machine; record wrote its first row of
figures to ``runs/signoff.csv``). The lock was not applicable where the
run was made, since no lock was there to compare; where one is, the
configuration's limits file has no locked copy of its name.

4 Flat timing at the top
========================

Run C5's top with the ECO's slice netlist and SPEF in all four places,
with its own SDC and 10 ps of hold uncertainty on every clock, reads hold
+3.0 ps at FF (5 ps in C5's SDC: +3.0 ps on ``u_cross.event_valid[13]``,
-2.0 ps with 10 ps). The five worst hold endpoints are now the top's own
ingress registers (``u_ingress.data_q[245]`` +2.96 ps), and no slice
output is among them. Setup at FF is +148.5 ps; at SS setup is -4.9 ps,
C5's own top path, and hold +23.9 ps.

Left for the top: its own hold with 10 ps of uncertainty, its data slew
against 120 ps, the register bus's input budget that the top overruns, and
a new run of the flat timing check on the production views once the top's
own ECO is done. The slice's views of the production stepping (Liberty at
each corner, for the top) are not yet written from the ECO revision.
