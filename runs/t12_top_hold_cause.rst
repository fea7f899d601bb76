..
   ============================================================================
   t12_top_hold_cause.rst : the top's hold buffers by cause
   ============================================================================

==========================================
Run T12: Top Hold Buffers by Cause
==========================================

Run C5's top carried 6,775 hold buffers, 16.4% of its cell area and 27% of
its instances. ``scripts/hold_census.tcl`` sorts them by path group. For each
hold buffer it takes the worst hold path through the buffer at one corner,
and from it the group (by startpoint and endpoint), the delay of the chain of
hold buffers on the path, the slack that the path would have without that
chain (given below as the delay the path needed, the chain less its slack),
and the clock arrivals at both ends. The launch figure of an input port is
its reference arrival, and that of a slice output is the time the data leaves
the slice's pin.

1 Census of runs C5 and T10
===========================

The census read C5's final database with the sign-off's extracted
parasitics, and run T10's detailed route with its own extraction, each at FF
and at SS. The table below gives the buffers of each group, the median and
worst delay needed over the group's endpoints, and the median clock arrivals.

.. table:: Hold buffers by path group, runs C5 and T10 (need and arrivals in ps)

   =============================== ======= ========== ========== ================ ================
   Group                           Buffers Need, FF   Need, SS   Launch/capture,  Launch/capture,
                                           med/worst  med/worst  FF               SS
   =============================== ======= ========== ========== ================ ================
   **C5, 6,775 buffers**
   Input ports to ingress          3,091   61.5/96.5  71.5/116.8 228.5/280.8      360.1/437.5
   Scan hops in ``clk_smp``        1,439   -10.7/93.1 -28.5/132  261.7/270.4      423.0/433.5
   Slice outputs to the top        1,406   13.0/53.6  -33.0/16.4 267.7/272.1      458.9/434.0
   Top to record macros            523     97.5/113.6 108.9/133  256.4/320.0      424.2/511.6
   Inside the top, ``clk_smp``     223     -38.1/72.9 -73.9/90.5 253.2/255.4      410.9/407.6
   Input ports, ``clk_reg``        80      17.4/18.5  24.8/26.7  56.4/66.6        95.4/115.1
   Other                           13
   **T10, 3,610 buffers**
   Input ports to ingress          1,548   -8.3/9.5   22.5/42.2  242.6/224.0      365.4/378.2
   Scan hops in ``clk_smp``        887     -9.7/77.6  -28.2/108  228.4/228.3      384.4/380.0
   Slice outputs to the top        676     -10.4/33.7 -53.9/-0.3 238.2/220.3      407.7/348.9
   Top to record macros            377     110.3/119  117.2/130  234.7/306.0      360.2/452.0
   Input ports, ``clk_reg``        77      17.6/18.7  24.7/26.8  56.1/66.6        95.5/115.5
   Other                           45
   =============================== ======= ========== ========== ================ ================

The input ports take their budgets from the mean clock arrival of all the
top's registers. In C5 the ingress registers, on far leaves of one tree,
were clocked 52 ps (FF) to 77 ps (SS) after that mean, and their 516
endpoints needed 60 to 70 ps each. T10's own ingress tree brought them to
the mean, but the tree's root delay of eight BUFx4 scales with the corner
faster than the wire of the main tree, so they stayed 13 ps late at SS. Their
paths into the slices kept 157 ps (SS) and 67 ps (FF) of hold slack, so the
ingress registers can be clocked earlier, not later.

The record macros were clocked 70 to 90 ps after the registers that write
them, on the leaf of their nearest register, and need 100 ps or more of hold
besides. Their paths held 360 ps of setup slack into the macros and 270 ps of
hold slack out of them.

The slice outputs and most scan hops need less than zero at FF and SS, so
their buffers serve the repair margin of 15 ps (Saltarello-TRG Specification,
section 10.4). The registers that take the events were clocked up to 57 ps
after the trigger registers that they feed, which gave T10's worst setup
paths at SS (event_valid[21] to fire[13], -45 ps).

Every buffer was a BUFx2, since the flow bars the kit's hold buffers with the
other *xp* cells.

2 Changes
=========

The tree stage of the top now makes these changes, each judged at the tree
stage on run T10's placement and views:

- The ingress tree is balanced 40 ps ahead of the slices, and its root delay
  stops short of its target rather than past it. The balance at the route
  stage keeps the same advance.
- The 384 event registers hang on a tree of their own below the north trunk,
  balanced 30 ps ahead of the slices.
- Each record macro gets a BUFx12f of its own on the main tree's net whose
  arrival comes nearest to 100 ps ahead of the top's registers, placed
  halfway along its wire.
- The tree builder's repeaters between the port and the main tree's root come
  out. With the event registers on their own tree the root moved east, and
  the repeaters ran diagonally across the slices, where one could not be
  legalized.
- Tree buffers that lie over the slices' band move to the nearer strip
  before detailed placement (run C6 stopped on two).
- Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, and keeps
  15 ps of setup slack at the tree stage. An HB4xp67 gives about 45 ps at FF
  and 135 ps at SS.

3 Trials at the tree stage
==========================

Each trial ran the tree stage on 3 or 4 threads. Slack is the stage's own
final report with placement parasitics, and the share is hold-buffer area
over the top's cell area.

.. table:: Tree stage of the top, T10 and the T12 trials

   ======= ====================================== ======= ====== ======== ========
   Trial   Change                                 Hold    Share  Setup    Hold
                                                  buffers        (ps)     (ps)
   ======= ====================================== ======= ====== ======== ========
   T10     as committed                           3,610   9.68%  +4.97    +11.54
   T12     ingress 30 ps ahead, macro taps        3,134   8.51%  +2.14    +5.75
   T12b    ingress 50 ps ahead, HB cells          1,412   5.52%  -20.01   -6.74
   T12c-f  event tree, macro taps across the      stopped n/a    n/a      n/a
           trunk, repeaters over the slices;
           stopped in detailed placement
   T12g    ingress 40 ps ahead, event tree, macro 1,818   7.01%  +14.54   +1.00
           taps on the main tree, repeaters out,
           HB cells with 15 ps of setup kept
   ======= ====================================== ======= ====== ======== ========

In T12 the record macros' group fell from 382 buffers to 81 and the ingress
group from 1,548 to 975. In T12b the HB cells cut the count to 1,412, but an
HB4xp67 on a register that also drives ``trg_rec_data[3]`` left that port
20 ps short at SS, and hold repair stopped with 6.7 ps left. In T12g setup
and hold close at the stage. The gates' clock pins read up to 404 ps of slew
there on the estimate (T10: 215 ps), since all twelve gates hang on the north
trunk's net without the repeaters, which the route stage adds.

The census of T12b at the tree stage gives 701 buffers on scan hops and 453
on slice outputs, against 111 on the ingress inputs and 66 on the record
macros. Both large groups need less than zero at SS, so they are the repair
margin's.

4 Full top on run C6's placement
================================

The top of T12 ran from the tree stage to its final database on run C6's
placement and slice views, with the scripts of commit 97a244b. Its first
repair round stopped twice, and each fix was committed and the round started
again from the detailed route: the route stage's clock repeaters handed
their load pins to ``get_pins`` as a list, which missed the event
registers' escaped names, and its tree walks met the tree builder's dummy
loads (``clkload``), whose outputs drive nothing, and a clock gate, which
has no Y pin. The stages ran on 8 threads to the detailed route and on 12
from the first repair round.

The table below follows the top's figures through the stages. Slack at the
tree and global route stages is on the placement estimate, and from the
detailed route on it is extracted, read at the start of each round. Hold is
the worse of SS and FF.

.. table:: Top of T12 by stage

   ================================= ======== ======== ======== ============ =======
   Point                             Setup    TNS      Hold     Hold buffers Share
   ================================= ======== ======== ======== ============ =======
   Tree stage                        +15.9    0        +1.1     1,630        6.32%
   Global route                      -65.6    -852     -26.2    1,630        6.27%
   Detailed route, extracted         -64.3    -637     -26.1    1,630        6.27%
   After round 1, extracted          -78.2    -1,620   -46.5    1,630        6.24%
   After round 2, extracted          -5.0     -14.7    +4.8     1,844        7.01%
   Final, extracted                  -15.6    -54.3    +9.9     1,848        6.98%
   ================================= ======== ======== ======== ============ =======

Run C5's top carried 6,775 hold buffers (16.4%) at the same point. The final
stage's ECO figures are 65 data nets over 120 ps at SS and no hold endpoint
under +5 ps at FF, against an allowance of 615 changed cells (3% of 20,502).
The worst setup path at the end runs to ``u_cross.u_sequence.near[55]`` at
-15.6 ps, and TNS is -54.3 ps.

The detailed route ended with 0 violations in 32 minutes, and global
route had no overflow. The worst setup path after the detailed route runs
from an event register, clocked at 380 ps at SS on a leaf that three clock
gates had joined at the global route stage, to a trigger register clocked at
303 ps: the event tree is balanced against the slices, not against the
registers that it feeds, whose leaves spread from 300 to 450 ps. The gate
balance of the route stage now keeps off the ingress and event trees.

5 Sign-off of the full top
==========================

The sign-off command ran on T12's top (``signoff run -j 10``) with the
pending file of commit 61fcefc, and the own checks of the top ran beside it.
The command's lines that did not pass:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row saltarello_trg:electrical: remove the row
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.01563 ns (at least 0), u_top_regs.trg_a_select[0]/QN to u_cross.u_sequence.near[55]/D; 7 of 5595 endpoints miss, by 0.05425 ns in all
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row saltarello_trg:clocks: remove the row
   FAIL  lvs          6 of 7 items passed
         fail wells: 1 n-wells reach no tap (fill every row): 153.954,77.0175 um

The verdict line and the two further failures:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
         fail trg_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 18 items passed
         fail cell_area_um2: 2689.5, recorded as 3008 (within 60.2)
         fail power_mw: 17.708, recorded as 108 (within 2.16)
   SIGNOFF FAIL saltarello_trg (not signed off): 23 passed; failed: lvs, clocks, electrical, levels, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

The levels failure comes from the trial's build folder, which holds C6's
slice without the slice's own sign-off run, and the record failure from
``signoff.csv``, which holds C5's figures. The power figure fell from
108 mW (C5) to 17.7 mW, which has not been explained. DRC passed, and
sign-off reads hold at +12.1 ps.

The port skew and the data slew, which C5 missed, pass, and their pending
rows are removed. Hold passes at every corner. Setup misses by 15.6 ps at
SS on 7 endpoints. The LVS miss is new: the four rows that the floorplan
keeps at the middle of the centre channel for the trunk's repeater (run T10)
hold the repeater and fill but no tap cell. C5 had no such slot. The
floorplan must place a tap there, which has not been done.

The own checks on T12's top:

.. table:: Own checks of T12's top

   ============================== ======================================================
   Check                          Result
   ============================== ======================================================
   Scan shift, capture and shift  PASS, 20 chains, scan_en changed 9.41 ns before the edge
   Clock slew                     FAIL, clkrep_39207/A at 95.7 ps (SS), 91.7 (TT), 91.3 (FF)
   Flat timing, SS func           FAIL, setup -15.6 ps (the top's own path)
   Flat timing, other five runs   PASS, hold +24.5 (SS shift), +14.8 (TT func), +17.7 (TT
                                  shift), +6.3 (FF func), +14.2 ps (FF shift)
   ============================== ======================================================

The census of T12's final database at FF gives 936 buffers on scan hops,
510 on the ingress inputs (one each), 201 on slice outputs, 82 on the
record macros and 119 elsewhere. The scan hops and the ingress inputs need
less than zero at their median, so most of what is left serves the repair
margin of 15 ps.

The mean clock arrival at T12's registers (``make own-clock-reference``, on
the flow's extraction) is 362.0, 275.9 and 226.4 ps for ``clk_smp`` and
101.4, 74.7 and 59.4 ps for ``clk_reg`` at SS, TT and FF, against C5's
394.4, 302.1 and 249.3 ps for ``clk_smp``.
