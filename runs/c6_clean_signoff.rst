..
   ============================================================================
   c6_clean_signoff.rst : make signoff from a clean checkout of 8c24341
   ============================================================================

==========================================
Run C6: Clean Sign-off of T10 and T11
==========================================

Run C6 is one ``make signoff NUM_THREADS=8`` from a clean clone of commit
8c24341 under an empty HOME. It is the first run through the sign-off of the
slice's macro clock buffers of run T11 and the top's clock trunk of run T10.

The slice reached its GDS 74 minutes after the start and signed off. The top
stopped in its tree stage, so neither its sign-off nor the top's own checks
ran. The target ended after 5,738 s with the following status lines.

.. code-block:: text

   trg_slice sign-off PASS: SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   build FAIL: a level did not reach its GDS
   saltarello_trg sign-off FAIL: not run, no GDS
   own checks FAIL
   make signoff: wall time 5738 s at NUM_THREADS=8

1 Slice
=======

The table below sets the slice of C6 against that of run C5. The sign-off
figures are the command's, and the clock slew is the own check's.

.. table:: Slice, C6 against C5

   ====================================== ============ ============
   Figure                                 C5           C6
   ====================================== ============ ============
   Sign-off                               PASS, 28     PASS, 28
   Setup at SS                            +34.4 ps     +31.5 ps
   Hold at FF                             +11.9 ps     +11.9 ps
   Static drop                            0.411%       0.411%
   Die area                               8,823 um2    8,823 um2
   Clock slew, own check, SS              91.0 ps      64.5 ps
   Clock slew, own check, TT              61.8 ps      51.0 ps
   Clock slew, own check, FF              45.9 ps      45.8 ps
   Hold buffers                           3.19%        3.19%
   ====================================== ============ ============

The histogram macros' clock buffers of run T11 bring the slice's worst clock
pin from 91.0 ps to 64.5 ps at SS, inside the limit of 80 ps, for 2.9 ps of
setup. The die area lies inside the new goal of 8,540 to 8,980 um2, and the
sign-off's goals check passed.

2 Top
=====

The tree stage stopped in its detailed placement:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  clkbuf_3_7_0_clk_smp
   [INFO DPL-0035]  clkload3
   [ERROR DPL-0036] Detailed placement failed.

The tree builder places each buffer at the centre of its sinks. On C6's
placement two of them came to lie over a slice, where there are no rows, and
beyond the legalizer's reach of 100 rows. Run T10 had the same code on run
C4's placement and did not meet it. The tree stage now moves any buffer that
lies over the slices' band to the nearer edge of the strip above or below it
before its detailed placement (run T12).

The top's own checks failed for want of its database. The slice's own checks
that ran passed: clock slew as above, scan shift (819 edges) and its targets.
