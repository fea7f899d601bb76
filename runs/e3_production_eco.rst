..
   ============================================================================
   e3_production_eco.rst : production ECO of runs C8 and C8t
   ============================================================================

===========================================
Runs E3 to E5d: Production ECO on C8
===========================================

Run E3 is the slice's production ECO (10 ps hold uncertainty, 120 ps data
slew) on run C8's routed slice, made by ``make signoff-slice-eco
NUM_THREADS=8 ECO_THREADS=4`` in a copy of C8's build folder with the files
of commit 8c5a10a, beside C8's top. Run E4 is the top's production ECO
(``make top-eco``, same settings) on run C8t's routed top, with E3's slice
views, in C8t's build folder at commit 7e0f873. Run E5 repeats E4 with the
hold mend, and runs E5b and E5c pass the same script again over its routed
result.

1 Run E3, slice
===============

The slice repeats run E1 on C6's slice to the cell. The stage's report:

.. code-block:: text

   Figure                                   Before   Repaired     Routed
   ---------------------------------------------------------------------
   Hold WNS at FF, 10 ps (ps)                -45.2        5.1        5.8
   Hold WNS at TT, 10 ps (ps)                -32.9       15.4       15.4
   Hold WNS at SS, 10 ps (ps)                -12.1       26.7       26.2
   Setup WNS at SS (ps)                       31.5       31.5       31.3
   Worst data slew (ps)                      132.4      102.0      112.5
   Data nets over 120 ps                         7          0          0
   Standard cells                            31968      32572      32572
   Hold buffers, % of cell area               3.19       3.91       3.91

604 cells were added and 10 resized, 614 in all (1.92% of 31,968 against an
allowance of 959), and 990 nets were routed again in one attempt. The
stage took 3,286 s of detailed route at 4 threads beside the top's route,
and 122, 87 and 6 s for its repair, final and GDS sessions. The sign-off
command passes the revision, with the frozen check against C8's routed
slice:

.. code-block:: text

   SIGNOFF PASS trg_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4128.2 ... power_mw=22.412 period_ns=0.941 setup_slack_ns=0.031264 hold_slack_ns=0.005794 ... eco_changed_pct=1.9362

2 Run E4, top
=============

The top's ECO repaired slew and kept setup on the estimate, but not after
its route, and left hold at FF short on the two trigger inputs:

.. code-block:: text

   Figure                                   Before   Repaired     Routed
   ---------------------------------------------------------------------
   Hold WNS at FF, 10 ps (ps)                 -3.7       -3.7       -4.2
   Hold WNS at TT, 10 ps (ps)                  6.7        6.7        6.9
   Hold WNS at SS, 10 ps (ps)                 22.1       22.1       22.3
   Setup WNS at SS (ps)                        2.3        2.4      -22.4
   Worst data slew (ps)                      141.3      121.4      149.4
   Data nets over 120 ps                        68          1          2
   Data pins over 120 ps                       231          1          8
   Standard cells                            20587      20906      20906
   Hold buffers, % of cell area               7.21       7.12       7.12

   Error: eco_final.tcl, 190 ECO result misses: 8 data pins over 120 ps, hold at FF -4.2 ps, setup at SS -22.4 ps

It added 320 cells, resized 33 and removed one, 354 in all (1.72% of 20,587
against an allowance of 617), and routed 626 nets again in one attempt of
1,681 s at 4 threads. The stage stops on its own verdict, so the top's ECO
revision was not signed off.

Two causes are read from the reports. First, hold repair at FF stops at
``u_record_out.arm/D`` (-3.7 ps with 10 ps, RSZ-0064) though that path has
103 ps of setup slack at SS. One HB1xp67 inserted at the register's pin by
hand took it to +5.3 ps on the estimate, with 75.0 ps of setup left.
Commit 32d8141 adds that mend to the ECO: each hold endpoint left under the
margin gets one hold cell at its pin, sized up from HB1 while setup keeps
20 ps. The ECO's repair session with it reads hold +6.4 ps at FF before the
route (``u_record_out.arm`` +12.4 ps, ``holdoff`` +11.5 ps), and run E5
routes it.

Second, the slew repair's new nets are estimated from placement, and the
route made some longer. Setup at SS after the route misses on
``u_cross.u_boolean.fire[10]`` (-22.4 ps), ``fire[14]`` (-20.5 ps),
``scan_out[18]`` (-15.8 ps) and ``fire[13]`` (-2.4 ps), and two data nets
end over 120 ps (149.4 ps). Run E2 on T12's top saw the same pattern
(setup -3.5 ps, one net at 120.1 ps). A second repair round on the routed
ECO's extracted wires, as the base flow's repair rounds do, is the planned
fix, tried by hand in runs E5b and E5c below and not yet a make stage.

3 Run E5, top with the hold mend
================================

Run E5 repeats E4 with the top ECO script of commit 32d8141 (``make
top-eco`` in the same folder, 1,608 s of route at 4 threads). The mend
holds through the route, and setup and slew miss as in E4:

.. code-block:: text

   Figure                                   Before   Repaired     Routed
   ---------------------------------------------------------------------
   Hold WNS at FF, 10 ps (ps)                 -3.7        6.4        6.4
   Hold WNS at TT, 10 ps (ps)                  6.7       11.6       11.4
   Setup WNS at SS (ps)                        2.3        2.4      -21.2
   Worst data slew (ps)                      141.3      121.4      146.3
   Data nets over 120 ps                        68          1          2
   Hold buffers, % of cell area               7.21       7.13       7.13

   Error: eco_final.tcl, 190 ECO result misses: 8 data pins over 120 ps, setup at SS -21.2 ps

The pins over 120 ps after the route are ``u_cross.u_boolean._7100_/A``
(146.3 ps), ``place5526/A`` (139.4 ps) and six pins of ``u_cross`` at
123.8 ps. Both worst nets read well under the limit on the repair's
estimate and over it once routed through the north strip, where the
slices' buses and the trigger logic share the tracks.

A second pass of the same script on E5's routed and extracted result (its
three sessions run by hand at 8 threads, run E5b) repaired those nets on
their routed wires, and the route again took back the setup that the
estimate showed:

.. code-block:: text

   Figure                                   Before   Repaired     Routed
   ---------------------------------------------------------------------
   Hold WNS at FF, 10 ps (ps)                  6.4        6.4        6.4
   Setup WNS at SS (ps)                      -21.2        4.0      -18.2
   Worst data slew (ps)                      146.3      107.9      111.2
   Data nets over 120 ps                         2          0          0
   Hold buffers, % of cell area               7.13       7.11       7.11

   Error: eco_final.tcl, 190 ECO result misses: setup at SS -18.2 ps

It added 45 cells and resized 6 (52 changes against the first pass's
database, about 408 in all against the base, 2.0% of its cells). Slew and
hold now meet the production figures. Setup reads about 22 ps worse after
each route than on the repair's placement estimate of the nets it touched,
on the ``u_cross.u_boolean.fire`` paths, whose nets run through the north
strip. The estimate, not the repair, is short: a setup margin that covers
that gap, or parasitics from the incremental global route in place of the
placement estimate, is the next step.

A third pass (run E5c), with the setup margin of the ECO raised from 5 to
25 ps in a scratch copy of ``flow/saltarello_trg_eco.cfg.tcl`` that was not
committed, resized 18 cells (14 of them in flavour only) and added 5. The
repair reached +4.7 ps on the estimate, not its margin, and the route left:

.. code-block:: text

   Setup WNS at SS (ps)                      -18.2        4.7       -8.4
   Hold WNS at FF, 10 ps (ps)                  6.4        6.4        6.4
   Worst data slew (ps)                      111.2      107.9      108.8

   scan_out[18] (output)                 944.62  953.06   -8.44 (VIOLATED)
   u_cross.u_boolean.fire[28]/D (SDFHx1_ASAP7_75t_L) 1250.09 1246.78    3.31 (MET)

The ``fire`` paths now pass, and the worst endpoint is the output
``scan_out[18]`` in functional mode, against its 376 ps budget.

A fourth pass on E5c's result (run E5d, same margin) stopped in its first
setup iteration on ``scan_out[18]``::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -8.439 |    -5238.0 |       -8.4 |     18 | scan_out[18]
   Signal 11 received

so E5c (setup -8.4 ps at SS, hold +6.4 ps at FF, no data net over 120 ps,
about 432 cells changed against the base, 2.1%) is the best top ECO so far.
None of these passes was signed off. Making the passes a stage of the flow
(repair on the extracted wires until setup holds after the route, as the
base flow's rounds do), with the output budget of ``scan_out[18]`` read at
its cause, is the open work of the top's production revision.

4 Not run or not checked
========================

E3 and E4 ran in copies of C8's build folders, not in ``make signoff``; the
make target that runs them there (commit 149e92b) has not yet run from a
clean checkout. Runs E5b to E5d ran the ECO's three sessions by hand, not through make.
The own checks of the ECO revision (``make own-signoff-eco``) ran on
neither level, since the top's ECO did not reach its GDS. Only the
macro comparison ran, on E3's slice and on the database that E4's final
session wrote before its verdict (``7_eco_failed.odb``): the slice's two
macros and the top's six (four slices and two record macros) are in place,
and its planted fault (a record macro moved) fails as it should. The flat
timing of the top with four ECO slices was not run.
