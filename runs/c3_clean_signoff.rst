..
   ============================================================================
   c3_clean_signoff.rst : make signoff from a clean checkout, to its end
   ============================================================================

======================================================
Run C3: make signoff from a Clean Checkout, to its End
======================================================

Run C3 is ``make signoff NUM_THREADS=8`` in a fresh clone of commit 50a3962,
under ``env -i`` with only ``PATH`` set and an empty ``HOME``, started at
01:45 UTC. It ran to its end at 04:58 (wall time 11,561 s): the slice
reached its GDS and passed every check, but the top stopped in its second
repair round and has no GDS, so the top's sign-off did not run and its own
checks failed for want of its final files. ``build/signoff.status`` read::

    trg_slice sign-off FAIL
    build FAIL: a level did not reach its GDS
    saltarello_trg sign-off FAIL: not run, no GDS
    own checks FAIL
    make signoff: wall time 11561 s at NUM_THREADS=8

The slice's FAIL is two stale pending rows (section 2). The top's
stop was a fault of the second round's script, mended in commit 1aaa2d2;
the round, run again by hand with that script, met DRT-1231 in the router,
routed again and left 145 router violations, and the top then reached its
GDS by hand (section 3).

A first attempt (C3a, commit 9743b5b, 01:30 to 01:40) stopped in the
slice's detailed placement (DPL-0033, 280 cells failed the row check): the
new blockages over the rail stubs beside the macros covered the rows' end
caps. Commit 50a3962 keeps the end caps out of them; that change was run
from the power grid through detailed placement before C3 started.

Other work shared the machine with C3: the experiments T7, T8, T8b and T8c
(``t7_t8_top_margin_and_tree.rst``, 3 to 4 threads each) until 03:52, the
slice's repeated sign-off (``-j 3``) from 03:50 to 04:26, and two CI runs at
the lowest priority. The stage times below are longer than they would be
alone.

1 Changes since C2
==================

* **Synthesis in a fixed order.** Yosys numbered the nets without an RTL
  name in a different order on every run, while the cells and their order
  stayed the same, so every rebuild was a new layout. ``flow/canon_netlist.py``
  numbers those nets again in the order in which the netlist's body first
  uses them. Three syntheses of the slice made in one minute gave three
  different files and, after the script, one file; the syntheses of C3 and
  of the CI run gave the same file again (MD5 27fe3eae...). The script fails
  on a used but undeclared net and on a net renamed onto a cell's name
  (``make own-canon-fails``, part of ``make ci``). The slice's global
  placement, run again from C3's own power-grid database on 8 threads, put
  all 29,450 instances in the same places and orientations.
* **Slice slew margin.** The repair at global route aims 35% below the
  160 ps limit, where it aimed 25% below: in run C1 the net that failed
  (167.2 ps) was estimated at 118.5 ps at global route, and its extracted
  slew was 41% higher.
* **Rail stubs beside the macros.** C2's drop of 0.585% on VSS sat where a
  row ends at a macro's halo, on the M1 and M2 rail 2 um past its last via
  stack, under two clock buffers. The stub from the last M5 strap of either
  supply to the halo is now a placement blockage along the macro's height
  (0.56 um in the west, 1.93 um in the east).
* **Top hold margin.** 15 ps, as Specification 10.4 sets it, where it was
  10 ps.
* **Second repair round of the top.** A cell swapped between
  threshold-voltage flavours keeps its wires.

2 Slice
=======

The slice reached its GDS at 03:17 (92 minutes, 72 of them detailed
routing). Its sign-off inside ``make signoff`` reported::

    SIGNOFF FAIL trg_slice (not signed off): 26 passed; failed: ir, electrical
    fail pending/*: nothing fails under the pending row trg_slice:electrical: remove the row
    fail pending/*: nothing fails under the pending row trg_slice:ir: remove the row

Both checks passed on the design; they failed because the pending rows
written for C1 and C2 no longer had a miss under them. Commit ace07a5
removed the two rows, and the sign-off command then ran again on C3's
slice, with ``--record``, in a clone of that commit whose ``build`` is C3's
(``signoff run -j 3 --record signoff/trg_slice.toml``, 2,156 s)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  lvs          7 of 7 items passed, 135 s
    PASS  routing      6 of 6 items passed, 685 s
    PASS  electrical   13 of 13 items passed, 793 s
    PASS  parasitics   3 of 3 items passed, 794 s
    PASS  slack        36 of 36 items passed, 794 s
    PASS  corners      11 of 11 items passed, 794 s
    PASS  crossings    2 of 2 items passed, 827 s
    PASS  power        3 of 3 items passed, 959 s
    PASS  macros       7 of 7 items passed, 970 s
    PASS  rtl          6 of 6 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1109 s
    PASS  bench        15 of 15 items passed, 1223 s
    PASS  coverage     3 of 3 items passed, 1345 s
    PASS  exceptions   3 of 3 items passed, 1452 s
    PASS  constrained  19 of 19 items passed, 1452 s
    PASS  clocks       10 of 10 items passed, 1452 s
    PASS  sdc          22 of 22 items passed, 1452 s
    PASS  gatesim      24 of 24 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 1994 s
    PASS  mutants      2 of 2 items passed, 2156 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS trg_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

(The line of the ``lock`` check, not applicable there, is left out.)
    SIGNOFF PASS trg_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

That clone had no locked limits beside it, so ``lock`` was not applicable
there; ``signoff run signoff/trg_slice.toml --only lock`` in the main
checkout passed (2 of 2 items). ``runs/signoff.csv`` holds the recorded
figures.

.. table:: Slices rebuilt from the same RTL (sign-off figures, extracted)

   =============================== ============ ============ ============
   Figure                          S4           C2           C3
   =============================== ============ ============ ============
   Setup slack at SS, ps           +32.9        +30.1        +34.4
   Hold slack at FF, ps            +11.6        +12.2        +11.9
   Worst data slew at SS, ps       under 160    160.1        133.1
   Static drop, VDD / VSS          0.40 / 0.41% 0.403/0.585% 0.403/0.411%
   Cell area, um2                  4,072        4,069        4,082
   Wire length, um                 159,946      160,056      160,876
   Power at TT, mW                 22.4         22.4         22.4
   Sign-off                        PASS         FAIL         PASS (recorded)
   =============================== ============ ============ ============

C3's worst data slew leaves 27 ps to the limit, where C1 and C2 were over
it, and the worst drop point is now the west macro itself (2.88 mV at
(5.26, 19.82)), not a row's end. Coverage read 99.06% of lines and 98.98% of
branches, and mutants 30 of 30 (control 20 of 20).

3 Top
=====

The top's stages ran on C3's own slice views (written at 03:18), beside the
slice's sign-off:

.. table:: Top stages of run C3

   =================== ======= ==================================================
   Stage               Time, s Result
   =================== ======= ==================================================
   synthesis           75      15,952 cells (the fixed net order)
   placement stages    444     floorplan to detailed placement
   tree (4_1)          567     1,698 hold buffers; setup +14.2 ps, hold -1.6 ps
                               (placement estimate)
   global route (5_1)  205     261,329 um, no overflow; ungated registers at
                               424.9 ps, slices at 421.4 ps
   global route (5_2)  175     setup -90.7 ps, hold -89.5 ps before the route
   detailed route      2,458   0 violations, 0 antenna violations
   first repair (5_4)  1,720   67 clock repeaters, 2 feed delay buffers; 88 nets
                               routed again, 0 violations
   second repair (5_5) n/a     stopped, see below
   =================== ======= ==================================================

The second round stopped in its balance at 04:57::

    Error: top_route_repair.tcl, 468 domain error: argument not in valid range

The first round had put a repeater chain ahead of the top's tree root and
two delay buffers ahead of the slices' feed, and the second round still
looked for the feed by its buffer's name (``clkbuf_slices_root``) among the
loads of the port buffer's net. It found no slice pin and divided by zero.
Run T6's first round had delayed the top's root instead, so the case had
not come up. Commit 1aaa2d2 tells the feed by the slices that its buffers
reach (the record macros, also blocks, are told apart by master); a probe
on C3's first-round database found the top's root behind ``clkrep_312850``,
the feed behind ``clkdelay_212916`` and 4 slice pins.

The second round then ran again by hand on C3's database with that script
(12 threads, from 05:20, reusing the SPEF that the stopped round had
extracted). Its balance put one delay buffer ahead of the feed (the top's
registers at 476.7 ps, the slices at 459.5 ps with their 282.3 ps of
insertion, then 485.3 ps). Setup repair went from -52.3 to +10.0 ps and
hold repair from -44.9 to +15.0 ps on the estimate, with 850 hold buffers
(1,338 cells added, 87 swapped in flavour, 2,411 nets to route again). The
route's first attempt stopped in its second pass on a pin of an untouched
net::

    [ERROR DRT-1231] Pin u_cross.u_sequence.ahead\[7\]/D does not have access point

The script destroyed that net's wires and started the route again in the
same session, the first time that this retry has run. The second attempt
started from its first pass (1,719 violations after it, against 1,590 in the
first attempt), came down to 149 after its third pass, and then ran all 64
optimization passes without getting below 145. The stage ended at 06:15
(3,295 s) with 145 router violations left, 0 antenna violations, and fill.
The final stage (92 s), the GDS and the picture followed at 06:17, by hand
with the commands of the make rules, and the top's sign-off
(``signoff run -j 12 --record signoff/saltarello_trg.toml``) started at
06:17 in the clean clone, with the own checks beside it.
Its result is given at the end of this record.

4 Own checks
============

``make signoff`` ran the own checks at its end (``make own-signoff``):

* four-state reset simulation: PASS;
* scan shift through the slice's final netlist: PASS (4 chains of 755 to
  756 flops);
* clock slew at every clock pin of the slice: FAIL at SS, 2 pins over 80 ps,
  91.0 and 89.6 ps at the outputs of the two macro clock buffers (S4: 88.9
  ps); TT 61.8 ps and FF 45.9 ps pass. The new blockage beside the east
  macro stands between the macro's clock pin and the nearest row, so its
  buffer sits up to 1.9 um further from the pin than before;
* the slice's targets: PASS (SLVT 0.4%, aspect 2.0000, utilization 52.7%
  before the tree and hold repair, pin sides; hold buffers 3.19% of cell
  area);
* the top's scan shift, clock slew, flat timing and targets: FAIL, since the
  top has no final netlist or database. The latency check failed for want of
  the top's bench log, which its sign-off writes.

5 Wall time
===========

``make signoff`` from a clean checkout takes 11,561 s (3 hours 13
minutes) at NUM_THREADS=8 to the point where the top's second round
stopped, with other work sharing the machine until 04:26. The top's
missing steps took, in run T6, 33 minutes for the second round without a
router retry, 2 minutes for the final stage and its GDS, and 37 minutes for
the top's sign-off (its DRC check alone), so a full run is near 4 hours 30
minutes. That figure is an estimate, not a measured wall time; C3's own
second round, run by hand, had taken over 50 minutes with its retry.

6 The top's sign-off
====================

``signoff run -j 12 --record signoff/saltarello_trg.toml`` in the clean
clone ran from 06:17 to 06:48 (drc 1,752 s)::

    SIGNOFF FAIL saltarello_trg (not signed off): 24 passed; failed: levels;
    open: slack, clocks, electrical; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
    fail setup/func/SS: -0.030351 ns, u_cross.event_valid[14]/QN to
      u_cross.u_boolean.fire[26]/D; 20 of 5595 endpoints miss
    fail hold/func/FF: -0.010701 ns, u_cross.event_pos[58]/QN to
      u_cross.u_boolean.reach[1][2]/D; 47 of 5546 endpoints miss
    fail hold/func/TT: -7.5e-05 ns; 1 endpoint
    fail port_skew/func/SS/clk_smp: 0.059845 ns (at most 0.04705); 148 of 585
    fail slew/func/SS: 25 pins over; worst u_cross.u_boolean._7100_/A 0.1843 ns
    pass drop/VDD 1.4257 %, drop/VSS 1.0621 % (at most 2.5)
    levels: build/signoff/trg_slice/report.json says FAIL

``levels`` read the slice's report from the sign-off inside ``make
signoff``, the one that failed on the two stale pending rows; the recorded
pass of the slice went to another folder. DRC, LVS, the static drop,
equivalence, gate-level simulation, coverage and mutants passed, and DRC
found no violation although the router had left 145. Against T6 (S4's
slice), setup went from -54.9 to -30.4 ps (20 endpoints), hold at FF from
-6.0 to -10.7 ps (47 endpoints), port skew from 63.9 to 59.8 ps (148 of 585
registers), and data slew from 6 pins over (173.8 ps) to 25 (184.3 ps).
The slack, clocks and electrical rows of ``signoff/pending`` cover these
misses; their figures are still T6's. The top's own checks that ran beside
it: scan shift PASS; clock slew FAIL, 1 pin over 80 ps at SS (90.8 ps);
flat timing FAIL (setup -30.4 ps at SS in func, hold -21.6 ps at FF and
-7.6 ps at TT in func, shift passing at SS). The top's targets and latency
check were not run after the sign-off.
