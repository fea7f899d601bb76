..
   ============================================================================
   e2_top_eco.rst : the production stepping's ECO on the routed top
   ============================================================================

==========================================
Run E2: Production ECO of the Top
==========================================

The production stepping takes 10 ps of hold uncertainty (base 5 ps) and a
data slew limit of 120 ps (base 160 ps) by ECO on the routed databases
(Saltarello-TRG Specification, section 10.4). Run E2 is that ECO on both
levels: the slice's ECO stage on run C6's routed slice, the ECO slice's
views, and the top's new ECO stage on run T12's routed top with those views
in its four places. Every session ran at NUM_THREADS=4 (the views at 3) in a
build folder of its own, holding hard-link copies of C6's and T12's final
files, with the scripts of the commit that records the run. That folder has
no stage stamps, so the recipes of ``make slice-eco``, ``make
slice-eco-views`` and ``make top-eco`` were run as printed by ``make -n``,
not through make.

1 Constraints
=============

The top's production SDCs (``constraints/saltarello_trg_eco_func.sdc``,
``_shift.sdc`` and ``_flow.sdc``) read the base mode file and then
``saltarello_trg_eco_common.sdc``, which sets 10 ps of hold uncertainty on
both clocks and a data slew limit of 120 ps. The base files are unchanged.
``write_sdc`` of each production mode differs from that of its base mode in
three lines only, as the table shows.

.. table:: write_sdc of the production modes against the base modes

   ========================================= ============ ============
   Line                                      Base         Production
   ========================================= ============ ============
   ``set_clock_uncertainty -hold`` clk_smp   5.0000       10.0000
   ``set_clock_uncertainty -hold`` clk_reg   5.0000       10.0000
   ``set_max_transition`` current design     160.0000     120.0000
   ========================================= ============ ============

The clock paths keep their own limit of 80 ps, the lower of the two. The
production limits (``signoff/saltarello_trg_eco.limits.toml``) equal the
base limits but for ``max_slew_ns`` and the hold uncertainty, which
``make own-eco-limits`` checks.

2 Slice
=======

The slice's ECO stage on C6's slice repeats run E1 on the newer slice. Its
report reads:

.. table:: Slice of run C6 before and after the ECO (production SDC, scan_en free)

   ================================ ========== ========== ==========
   Figure                           Before     Repaired   Routed
   ================================ ========== ========== ==========
   Hold WNS at FF, 10 ps            -45.2      +5.1       +5.8
   Hold WNS at TT, 10 ps            -32.9      +15.4      +15.4
   Hold WNS at SS, 10 ps            -12.1      +26.7      +26.2
   Setup WNS at SS                  +31.5      +31.5      +31.3
   Worst data slew (ps)             132.4      102.0      112.5
   Data nets over 120 ps            7          0          0
   Standard cells                   31,968     32,572     32,572
   Hold buffers, share of area      3.19%      3.91%      3.91%
   ================================ ========== ========== ==========

The ECO added 604 cells and resized 10: 614 changed cells, 1.92% of 31,968
against 3%. 990 nets were routed again, in one attempt with 0 violations
after seven passes. The ECO slice's LEF equals the base revision's. Its
Liberty views were written in one session a corner from ``7_eco.odb`` and
``7_eco.spef`` (``make slice-eco-views``).

The route session ended with an error after it had written its database
and its report, because its script was edited while it ran (the tool reads
its script as it goes). The final session was then started by hand on that
database, which the route had left with 0 violations.

3 Top
=====

The top's ECO (``make top-eco``) times T12's routed top with the
production flow SDC (``scan_en`` free) and the ECO slice's views, on T12's
SPEF at SS, TT and FF. Its first trial repaired data slew 15% under the
limit, as the slice does, and was stopped once its slew repair alone had
taken 601 cells (538 buffers on 402 nets and 63 resized) against an
allowance of 614: the top has 441 data nets over 102 ps, against 103 in the
slice. The run therefore repairs slew 10% under the limit (108 ps, 269
nets). Setup is
repaired to +5 ps at SS, since T12 misses it, and hold with a 5 ps margin
over the 10 ps uncertainty. The stage's report reads:

.. table:: Top of run T12 before and after the ECO (production flow SDC, ECO slice views)

   ================================ ========== ========== ==========
   Figure                           Before     Repaired   Routed
   ================================ ========== ========== ==========
   Hold WNS at FF, 10 ps            +7.4       +6.2       +8.2
   Hold WNS at TT, 10 ps            +7.2       +7.2       +7.8
   Hold WNS at SS, 10 ps            +6.0       +6.0       +6.7
   Setup WNS at SS                  -15.6      +7.6       -3.5
   Worst data slew (ps)             132.8      107.9      120.1
   Data nets over 120 ps            65         0          1
   Data pins over 120 ps            192        0          1
   Data nets over 108 ps            269        0          32
   Standard cells                   20,496     20,828     20,828
   Hold buffers                     1,848      1,850      1,850
   Hold buffers, share of area      6.98%      6.89%      6.89%
   ================================ ========== ========== ==========

Hold with 10 ps already passed on T12 with the ECO slice's views, so hold
repair added two buffers. The ECO added 330 slew buffers (259 ``wire`` and
71 ``load_slew``) and the two hold buffers, and resized 29 cells, four of
them to a faster flavour for setup: 361 changed cells, 1.76% of 20,496
against 3% (614), none moved. The slices, record macros and clock network
kept their places and wires. 632 nets were routed again. The router
stopped once with DRT-1231 (``u_cross.position[2][34]/D``), and its second
attempt ended with 0 violations after five passes.

The stage's verdict fails::

   Error: eco_final.tcl, 190 ECO result misses: 1 data pins over 120 ps, setup at SS -3.5 ps

Its files were kept as ``7_eco_failed.*``. The VT swaps fixed T12's own
worst path (``u_cross.u_sequence.near[55]``), but the new worst is the
scan output ``scan_out[15]`` from ``u_slice3/scan_out[3]``, whose net took
a slew buffer (``wire9855``) and reads -3.5 ps at SS against its 376 ps
budget. The repair's estimate read +7.6 ps on the worst path, so the
route took at least 11 ps here. The pin over the limit is ``u_cross.u_boolean.fire[15]/D`` at
120.15 ps, 12 ps over the 108 ps that it was repaired to.

.. table:: Wall time at NUM_THREADS=4

   ======================================= ========== ==========
   Session                                 Slice      Top
   ======================================= ========== ==========
   Repair, placement, global route         147 s      143 s
   Detailed route                          4,875 s    4,727 s
   Files, extraction, report               118 s      107 s
   GDS                                     10 s       15 s
   Views, each of SS, TT, FF (3 threads)   44 to 47 s n/a
   ======================================= ========== ==========

The top's route spent 36 minutes in its first attempt before DRT-1231 and 41
in its second, each pass over the whole die (15 minutes for the first).

4 Sign-off
==========

``signoff run -j 4 --only ... signoff/saltarello_trg_eco.toml`` ran every
check but drc and mutants, in a folder of its own, on the stage's failed
revision: ``7_eco_failed.odb`` and its DEF were linked as ``7_eco.*`` for
the run, and the GDS was streamed from that DEF. It took 504 s and ends::

   SIGNOFF FAIL saltarello_trg_eco (not signed off): 23 passed; failed: lvs,
   slack, electrical, levels, record; not applicable: lock, antenna,
   rebuilt, faults; not run: mutants, drc

The failures are these lines of its report::

   fail slew/func/SS: 1 pins over; worst u_cross.u_boolean.fire[15]/D 0.1201 ns (at most 0.12)
   fail setup/func/SS: -0.002635 ns (at least 0), u_top_regs.trg_a_select[1]/QN to
        u_cross.u_sequence.near[44]/D; 1 of 5595 endpoints miss, by 0.002635 ns in all
   fail output_setup/func/SS: -0.002092 ns (at least 0), u_slice3/scan_out[3] to scan_out[15];
        1 of 116 endpoints miss, by 0.002092 ns in all
   fail wells: 1 n-wells reach no tap (fill every row): 153.954,77.0175 um
   fail trg_slice: no run of its own has judged this GDS; see 'signoff help levels'
   error run: runs/signoff.csv has no row for saltarello_trg_eco: run once with --record, and commit it

The table compares the sign-off figures with T12's own sign-off, which used
the base constraints and the base slice views.

.. table:: Sign-off figures of T12 and of its ECO revision

   ================================ ====================== ======================
   Figure                           T12 (base)             E2 (production)
   ================================ ====================== ======================
   Setup WNS, func at SS            -15.6 ps, 7 endpoints  -2.6 ps, 1 endpoint
   Hold WNS, hold uncertainty       +12.1 ps with 5 ps     +7.7 ps with 10 ps
   Data slew over the limit         none over 160 ps       1 pin over 120 ps
   Cell area of the top             2,689.5 um2            2,727.6 um2
   Changed cells (eco_changed_pct)  n/a                    1.82%
   ================================ ====================== ======================

Slack passes hold in both modes at every corner (+8.2, +7.8 and +7.7 ps at
FF, TT and SS). Frozen passes on the clock tree, ports, pins and their
order, the outline and the logic against T12's ``6_final.odb``. It counts
332 cells added, 29 resized and 12 moved (resized cells that legalisation
shifted, which the stage counts as resized only), and 775 nets rerouted;
the goal on changed cells reads 1.82% against 3%. The n-well without a tap
is T12's own, in the centre channel's repeater slot, which a later
floorplan fixes. Levels fails because no sign-off run of the C6-based ECO
slice exists, and record because the ECO revision has no row in the
recorded figures.

5 Not done
==========

The top's ECO missed its own verdict by 3.5 ps of setup at SS (flow SDC)
and one pin 0.15 ps over 120 ps, both after the route moved the changed
nets off their placement estimates (11 ps of setup on ``scan_out[15]``, 12
ps of slew on ``fire[15]``). A second round on the ECO's extracted layout
should close both, as the base flow's third repair round does: repair on
the SPEF written by the final session, setup to a margin of 10 ps with
flavour swaps and sizes first, which keep their places and need no route,
and buffers only where those fall short. A larger setup margin in the
first round (15 ps instead of 5 ps) is the cheaper change to try first.
Neither was run, for want of time: each top route took 79 minutes at four
threads.

Left unchecked in this run:

* drc and mutants were not run at the top, so the verdict is no sign-off
  of the layout even where it passes.
* The C6-based ECO slice has no sign-off run of its own (E1 signed off
  C5's), which the top's levels check needs.
* ``make slice-eco``, ``make slice-eco-views`` and ``make top-eco`` were
  not run through make, only their recipes (``make -n``), since the build
  folder holds no stage stamps and make would have rebuilt both levels.
* The flat timing check (``make own-flat-timing``) was not run on the
  production views and netlists.
* No ECO revision passes the stage's verdict, so the sign-off above judged
  ``7_eco_failed.*``. Its links were removed after the run.
