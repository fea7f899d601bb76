..
   ============================================================================
   e3_production_eco.rst : production ECO of runs C8 and C8t
   ============================================================================

===========================================
Runs E3 and E4: Production ECO on C8
===========================================

Run E3 is the slice's production ECO (10 ps hold uncertainty, 120 ps data
slew) on run C8's routed slice, made by ``make signoff-slice-eco
NUM_THREADS=8 ECO_THREADS=4`` in a copy of C8's build folder with the files
of commit 8c5a10a, beside C8's top. Run E4 is the top's production ECO
(``make top-eco``, same settings) on run C8t's routed top, with E3's slice
views, in C8t's build folder at commit 7e0f873.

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
route (``u_record_out.arm`` +12.4 ps, ``holdoff`` +11.5 ps). Its route was
not run.

Second, the slew repair's new nets are estimated from placement, and the
route made some longer. Setup at SS after the route misses on
``u_cross.u_boolean.fire[10]`` (-22.4 ps), ``fire[14]`` (-20.5 ps),
``scan_out[18]`` (-15.8 ps) and ``fire[13]`` (-2.4 ps), and two data nets
end over 120 ps (149.4 ps). Run E2 on T12's top saw the same pattern
(setup -3.5 ps, one net at 120.1 ps). A second repair round on the routed
ECO's extracted wires, as the base flow's repair rounds do, is the planned
fix and has not been written.

3 Not run or not checked
========================

E3 and E4 ran in copies of C8's build folders, not in ``make signoff``; the
make target that runs them there (commit 149e92b) has not yet run from a
clean checkout. The own checks of the ECO revision (``make own-signoff-eco``)
ran on neither level, since the top's ECO did not reach its GDS. Only the
macro comparison ran, on E3's slice and on the database that E4's final
session wrote before its verdict (``7_eco_failed.odb``): the slice's two
macros and the top's six (four slices and two record macros) are in place,
and its planted fault (a record macro moved) fails as it should. The flat
timing of the top with four ECO slices was not run.
