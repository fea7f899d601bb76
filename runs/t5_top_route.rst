..
   ============================================================================
   t5_top_route.rst : top global route, detailed route, GDS and sign-off
   ============================================================================

===========================================================
Run T5: Top Global Route, Detailed Route, GDS and Sign-off
===========================================================

Run T5 takes the top from the T4 clock tree (``build/saltarello_trg/4_1_cts.odb``,
S4 views, 8 threads) to GDS and sign-off. Its global route is split in two
stages, and the tree's balance is set again on the first route's
parasitics. The figures below are from the stage logs and reports named with
each table.

1 Global route
==============

1.1 What went wrong in T4
-------------------------

Three diagnostic sessions on the T4 tree (first route written to a scratch
database, then read back) separated three effects:

* **The tree's balance was made on placement estimates.** The tree stage
  hangs far clock gates on the root net and pads them with BUFx4 delay
  buffers placed at the gate. On the first route the wire from the root to
  the two delay buffers of ``u_reg_bridge.u_rdata_gate`` (150 um away,
  routed round the slices) read 301 ps at SS and 249 ps at FF, with 626 ps
  of slew at their inputs. The 32 registers behind that gate came 149 ps
  after the ungated mean, which gave the hold miss of -116.2 ps.
* **Repair on global-route parasitics reads nets that it has changed as
  routed far round.** After ``repair_design`` (158 buffers) the worst path
  read -973.6 ps: a new BUFx24 was estimated at 106 fF and the next stage
  at 1.3 ns. ``repair_timing`` started from there, so it is not run at
  global route.
* **``detailed_placement`` undid the tree stage's ``optimize_mirroring``.**
  It set 9,206 cells back to their rows' orientation. Routed again after
  ``detailed_placement`` alone, the tree's placement took 283,610 um of wire
  (+6.7%) and read -860.5 ps of setup; with the slew repair or the balance's
  edits as well, 308,420 to 316,493 um (+16 to +19%), in the same session or
  a new one, with the old guides or without. The tree's upper nets detoured:
  the 36 um net ``clknet_3_2_0_clk_smp`` took guides over 498 to 537 um,
  and the ungated registers came 180 ps later. A route of the first route's
  own database, with its guides in place, gave the first route again to the
  micron, so the guides were not the cause.

1.2 The stages now
------------------

``5_1_global_route`` (``flow/top_global_route.tcl``) routes, reports, reads
every clock arrival, repairs slew and capacitance, then makes the balance's
edits and legalizes. ``flow/top_clock_balance.tcl`` reads every arrival
before its first edit, since the estimate is not rebuilt after an edit here
(EST-0104), and chooses for each gate the tree net within 25 um of its delay
chain and the number of delay buffers kept that bring its registers nearest
the ungated mean; the root's delay buffers then come out while the top's
registers lead the slices. ``5_2_global_route``
(``flow/top_global_route_final.tcl``) removes the nets that the edits left
without pins, restores the mirroring, and routes from the start.

.. table:: Balance read on the first route, at SS (stage 5_1 log)

   ====================================== ================= ==================
   Group                                  First route       After stage 5_2
   ====================================== ================= ==================
   Ungated ``clk_smp`` registers (1,939)  480.1 ps          391.4 ps
   ``u_reg_bridge.u_rdata_gate`` (32)     629.1 ps          328.3 ps
   ``u_reg_bridge.u_command_gate`` (47)   599.9 ps          329.0 ps
   ``u_rec_buffer.u_word_gate`` (64)      527.4 ps          335.7 ps
   ``u_record_out.u_record_gate`` (62)    464.8 ps          371.4 ps
   ``u_top_regs`` gates (8 groups)        460.4 to 517.5 ps 358.1 to 410.5 ps
   ``clk_reg`` gates against ungated      123.0 vs 85.1 ps  123.0 vs 85.1 ps
   Slices, pin plus insertion             427.6 ps          426.4 ps
   Top registers, mean                    485.7 ps          387.2 ps
   ====================================== ================= ==================

The balance's predictions came from the first route, whose detours the
second route did not repeat: the ungated registers came 33 ps earlier than
predicted, and the three gates moved to the root net came 56 to 63 ps
before the ungated mean, where 19 to 30 ps after it was predicted. The top's
registers now lead the slices by 39 ps at SS. A second round of the
balance on the second route's parasitics would close most of this; it was
not run.

.. table:: Global-route stages (reports ``5_1_global_route.first.summary`` and ``5_2_global_route.summary``)

   ================================ =========== ========== ========= ============================
   Route                            Wire, um    Setup, ps  Hold, ps  Note
   ================================ =========== ========== ========= ============================
   First (from the tree)            265,890     -81.8      -116.2    90 slew pins over 160 ps
   Again after legalizing (trial)   283,610     -860.5     -112.1    no edits, mirroring lost
   Second, mirroring lost (trial)   309,520     -1,892.5   -886.1    tree nets detoured
   Second, mirroring restored       263,899     -91.0      -49.8     19 slew pins over 160 ps
   ================================ =========== ========== ========= ============================

Setup at the second route misses only on scan-enable pins (``SE`` of the
``u_cross.u_sequence.a_position`` and ``u_record_out.rec_data`` registers,
-91.0 to -73 ps), which the functional mode holds constant. Hold misses at
FF on ``u_ingress.data_q`` (-46.5 to -48.7 ps), whose input budget counts
from the ``u_record_out`` registers' clock pin, now 100 ps before the
ingress registers' at FF, and on ``u_reg_bridge.state[2]/SI`` (-49.8 ps).
The 19 slew pins over 160 ps are on the clock network, which is dont_touch:
the inputs of the three gates moved to the root net (239 to 244 ps) and
five leaf buffers under ``clknet_4_5_0_clk_smp`` (189 to 194 ps).

2 Detailed route
================

``5_3_detail_route`` (``flow/top_detail_route.tcl``, 12 threads) routes on
M2 to M7 after the second global route, checks antennas (a repair and a
second route only where a net breaks the rule), keeps the routed database,
then fills. The first attempt (16:45 to 17:25 UTC) converged in six passes
(5,478, 1,182, 822, 15, 2 and 0 violations), found no antenna violation,
and then stopped at fill with DPL-0050 (no filler for the RVT rows: the fill
list named the LVT cells only). It had written no database, so the route ran
again with the fill list in every flavour and a database written before
fill.

The second route (17:27 to 17:55 UTC, 1,668 s) took the same six passes to
0 violations, found 0 antenna violations, and placed 51,802 fill cells.

3 Final database, GDS and sign-off
==================================

``6_final`` extracted the routed top (one SPEF for both corners) and wrote
the netlist and DEF. The GDS recipe failed twice before it streamed: klayout
could not tell the format of ``6_final.gds.tmp``, and the slices' histogram
macros (``fakeregfile_128x64``, which have no layout in the kit) were left
out of the allowed empty cells. Both are mended in ``flow/top.mk``.

.. figure:: pictures/saltarello_trg_routed.png

   The routed top of run T5: four slices, the two record macros on the east
   edge, and the top's own logic in the strip above the slices.

``signoff run signoff/saltarello_trg.toml --record -j 12`` (first run, 18:15
to 18:43 UTC) ended::

    SIGNOFF FAIL saltarello_trg (not signed off): 24 passed; failed: structure,
    crossings, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, faults, record

Passed: lock, placement, size, grid, design, equiv, bench, parasitics,
macros, corners, coverage (99.5% lines, 99.2% branches), routing, gatesim,
rtl, exceptions, constrained, power (107.3 mW, of which 101.6 mW the
slices' own runs), sdc, ir (VDD 1.42%, VSS 1.06% against 2.5%), lvs (metal
traced to pins; the kit has no LVS deck), mutants (90% of mutants killed,
100% of control mutants), drc, levels and goals.

Failed, by class:

* **structure**: ``trg_rec_data[63:62]`` constant and ``reg_addr[1:0]``
  unread. Both are in the interface (reserved record bits, byte address), so
  they are now listed under ``[[allow]]`` with that reason.
* **crossings**: the register front end's handshake and the two reset
  synchronizers had no ``[[crossing]]`` entry at the top. They are now
  listed (two-flop synchronizers on ``req_level`` and ``ack_level``, reset
  synchronizers, and the held request and read data as qualified).
* **slack**: setup -65.6 ps at SS (37 endpoints), scan-out output setup
  -46.6 ps at SS in func (17), hold -32.4 ps at FF (77) and -20.2 ps at TT
  (28) in both modes. The worst setup path runs 791 ps of logic from
  ``u_cross.u_boolean.fire[1]`` to ``u_cross.fire_pos[2]``; its launch clock
  reaches 363 ps (the leaf buffer under ``clknet_4_5_0_clk_smp`` takes 108 ps
  behind a 182 ps input slew) and its capture clock 265 ps.
* **electrical**: 15 clock-network pins over the 160 ps data slew limit at
  SS, worst 209.1 ps at the clock input of ``u_reg_bridge.u_rdata_gate``.
* **clocks**: clock pin slew 109.8 ps at TT against 60 ps (3 pins), port
  skew 53.9 ps against 47.1 ps at SS on ``clk_smp`` (3 port registers).

Worst setup path at SS, func (sign-off's ``timing/func/SS/setup.rpt``, cut)::

    clkbuf_4_5_0_clk_smp/Y   (BUFx12f)  36.4 fF  33.6 ps  44.6 ps  0.2520
    clkbuf_leaf_6_clk_smp/Y  (BUFx8)    14.3 fF  36.3 ps 108.5 ps  0.3605
    u_cross.u_boolean.fire[1]/QN                                   0.4334
    u_cross.fire_pos[2]/D                                          1.2245  arrival
    u_cross.fire_pos[2]/CLK                                        1.2058
    clock uncertainty -0.0280, pessimism +0.0149, setup -0.0337    1.1590  required
                                                                  -0.0656  slack

The second run (18:44 to 19:12 UTC), with the ``[[allow]]`` and
``[[crossing]]`` entries and the same layout, is the recorded one::

    SIGNOFF FAIL saltarello_trg (not signed off): 26 passed; failed: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
    record

structure passed 7 of 7 and crossings 7 of 7; the other figures are those of
the first run.

4 Own checks on the final netlists
==================================

.. table:: Own checks of run T5 (logs under ``build/own``)

   ======================== ======== ==============================================
   Check                    Verdict  Figure
   ======================== ======== ==============================================
   Scan shift, top          PASS     20 chains (16 through the slices, 755 to 759
                                     flops; 85 in the last), 822 edges shifted
   Clock slew, top          FAIL     SS: 71 pins over 80 ps, worst 209.1 ps; TT:
                                     54, 205.6 ps; FF: 52, 207.8 ps; both modes
   Flat timing              FAIL     setup -65.6 ps SS func; hold -20.2 ps TT
                                     func, -10.5 TT shift, -32.4 FF func, -27.0
                                     FF shift; SS shift passes (hold +10.9 ps)
   ======================== ======== ==============================================

The flat figures equal the top's own: no path inside a slice or through a
slice's ports is worse than the top's worst, at any corner.

The project's target check (``make own-targets``) passes at both levels:
slice outline 2:1 at 52.5% before the tree and hold repair, 0.5% SLVT at
the top, three 10.04 um channels between the slices, every pin on its edge,
and 13 cycles of latency. It reports the top's hold buffers as 5,361 cells,
391.0 um2, 13.6% of the top's cell area, against the 8% that the
specification sets after the ECO.

ECO figures of the first routed top (``6_final.eco.rpt``, DR-8): 23,934
cells, an allowance of 718 (3%), 133 data nets over 120 ps at SS and 188 hold
endpoints under +5 ps at FF. Both counts fit in the allowance, but the hold
count is about twice what a base margin of 15 ps would leave, since no
timing repair ran after the tree stage.

5 What the run leaves
=====================

* The tree's upper nets are long and unbuffered across the strip above the
  slices, and the gated groups sit at its east end next to the record
  macros: the root net reaches 150 um to three gates. The tree needs a slew
  bound of its own (buffers on long tree nets, or the gates' groups kept by
  the tree builder on their own subtrees) before the balance.
* The balance reads one route and edits another. A second round on the
  second route's parasitics, with the root delay set again, would close the
  39 ps lead of the top's registers over the slices.
* Timing repair after the tree is not trustworthy on global-route parasitics
  in this version; a routed-database ECO (``flow/eco.tcl``, still an
  untested outline) is the place for the hold and setup misses.
* Three mutants of the top's draw survived (the mutants check passes at
  90%, over its bar): ``rtl/trg_sequence.sv`` line 146, the ``ended`` term of
  the sequence trigger's fire stuck at 0; ``rtl/clock_gate.sv`` line 12, a
  clock gate's scan enable inverted (at ``u_slice2.u_rdata_gate``); and
  ``rtl/reset_sync.sv`` line 13, the first stage of a reset synchronizer
  never reset. Each wants a better test; none was written in this run.
