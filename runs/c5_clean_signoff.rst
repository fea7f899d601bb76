..
   ============================================================================
   c5_clean_signoff.rst : one uninterrupted make signoff, both levels
   ============================================================================

===================================================
Run C5: One Uninterrupted make signoff
===================================================

Run C5 is ``make signoff NUM_THREADS=8`` in a fresh clone of commit 61ca37a,
under ``env -i`` with only ``PATH`` set and an empty ``HOME``, in one
invocation with no stop. It took both levels to GDS, ran the sign-off
command at each level and the project's own checks, and ended after
15,488 s (4 h 18 min), which the status file records. The trials T10 (3
to 4 threads) and T11 (2 threads) and a mutants run (2 jobs) shared the
machine for most of it. The top has the three repair rounds of commit b6b705f.

``build/signoff.status`` read::

    trg_slice sign-off PASS: SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    saltarello_trg sign-off FAIL: SIGNOFF FAIL saltarello_trg (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults
    own checks FAIL
    make signoff: wall time 15488 s at NUM_THREADS=8

1 Stage times
=============

The following table gives the longest stages, from each stage's time file.

.. table:: Stage times of run C5

   ================================ ============ ==============================
   Stage                            Time (s)     Threads
   ================================ ============ ==============================
   Slice synthesis                  111          1
   Slice global route               506          8
   Slice detailed route             3,702        8
   Top tree                         589          8
   Top detailed route               2,006        12
   Top repair round 1               1,217        12
   Top repair round 2               1,584        12
   Top repair round 3               1,538        12
   ================================ ============ ==============================

The run started at 13:11. The slice reached its GDS at 14:32 and the top
its GDS at 16:45, and the top's stages ran beside the slice's sign-off. The earlier
estimate from C4's stage times, 19,000 s, was 3,500 s too high.

2 Slice
=======

``SIGNOFF PASS trg_slice: 28 passed``, with the same figures as C3's and
C4's slice (setup +34.4 ps at SS, hold +11.9 ps at FF, drop 0.411%,
160,876.392 um of wire). The slice's own clock-slew check fails as before
(91.0 ps at SS on the two macro clock buffers).

3 Top
=====

The sign-off command's lines for the three checks that did not pass::

    FAIL  electrical   11 of 13 items passed, 112 s
            fail slew/func/SS: 1 pins over; worst place5763/A 0.1614 ns (at most 0.16)
    OPEN  slack        41 of 42 items passed, 114 s
            fail setup/func/SS: -0.004861 ns (at least 0), u_cross.u_boolean.fire[1]/QN to u_cross.fire_pos[1]/D; 1 of 5595 endpoints miss
    OPEN  clocks       14 of 16 items passed, 403 s
            fail port_skew/func/SS/clk_smp: 0.056769 ns (at most 0.04705), u_ingress.data_q[140]/CLK at 0.4512, mean 0.3944; 32 of 585 port registers over
            fail port_skew/func/TT/clk_smp: 0.050212 ns (at most 0.04705), u_ingress.data_q[140]/CLK at 0.3523, mean 0.3021; 32 of 585 port registers over

The electrical miss was not in the pending list at 61ca37a, since run T9
had no data pin over the limit, so the verdict is FAIL. The pin
``place5763/A`` ends a 73 um net in the north strip that a BUFx2
(``place5764``) drives. DRC (116 of 578 windows), LVS, drop, equivalence,
gate-level simulation, coverage, mutants, crossings, power and the rest
passed.

The following table sets C5's top against run T9 (the third round on C3's
top) and C4's top (two rounds).

.. table:: The top in C5, T9 and C4

   ================================ ================= ================= =================
   Figure                           C5                T9                C4
   ================================ ================= ================= =================
   Setup at SS, func                -4.9 ps, 1 ep     -8.1 ps, 1 ep     -41.8 ps, 25 ep
   Hold at FF                       +14.6 ps          +14.3 ps          -5.8 ps
   Port skew at SS (registers)      56.8 ps (32)      59.1 ps (36)      63.1 ps (144)
   Port skew at TT (registers)      50.2 ps (32)      47.06 ps (1)      55.3 ps (32)
   Data pins over 160 ps            1 (161.4 ps)      0                 32
   Drop, VDD and VSS                1.43%, 1.06%      1.43%, 1.06%      1.43%, 1.06%
   Own clock slew, worst pin        94.8 ps           93.5 ps           101.8 ps
   Own flat hold at FF              +3.0 ps           +4.0 ps           -16.8 ps
   Hold buffers, share of area      16.4%             16.8%             16.1%
   Router violations                0                 0                 0
   ================================ ================= ================= =================

The worst clock pin, ``clkrep_6612907/A``, ends the same 140 um net as
T9's, from the north strip to the ingress strip across slice 1, where no
repeater can stand. The worst port register, ``u_ingress.data_q[140]``, is
late on the same kind of net. Run T10 removes those nets.

4 Own checks
============

* Passed: the four-state simulation, the scan shift at both levels, and both
  levels' targets (latency 13 cycles, slice utilization 52.7%, channels
  10.04 um, SLVT 0.4% and 1.0%).
* Failed: clock slew at both levels (slice 91.0 ps at SS, top 94.8 ps at
  every corner), and flat timing at SS in func (setup -4.9 ps, the
  sign-off's path). Flat hold passes at every corner (+3.0 ps at FF).
* Hold buffers: 6,775 at the top (494.4 um2, 16.4%) and 1,784 in the slice
  (3.19%), before any ECO.

5 What follows
==============

The pending list gains a row for the top's data slew with C5's figure, and
its other rows give C5's figures. With that list,
``signoff run -j 12 --record signoff/saltarello_trg.toml`` on C5's build
gave ``SIGNOFF OPEN saltarello_trg (not signed off): 25 passed; open: slack,
clocks, electrical`` (the record check is not applicable while it
records), and C5's figures replaced T9's in ``runs/signoff.csv``. The commits after 61ca37a change the top's
clock tree (run T10) and the slice's macro clock buffers (run T11); neither
is in C5, and a ``make signoff`` of them has not run. The routed top of C5
is ``runs/pictures/saltarello_trg_c5_routed.png``.
