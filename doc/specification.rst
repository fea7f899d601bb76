..
   ============================================================================
   specification.rst : function, resets, size, floorplan, power and budgets
   ============================================================================

=====================================
Saltarello-TRG Specification
=====================================

1 Design
========

Saltarello-TRG is the slew-rate trigger of a four-channel serial-data
oscilloscope. Each channel delivers 16 eight-bit samples per sample clock cycle
(17 GSa/s at 1.0625 GHz). The block finds every edge, measures its transition
time between a low and a high reference level to 1/8 sample, sorts the edge
into one of eight classes, and checks it against that class's window. A
violating edge on one channel, or a combination of channels, produces a 64-bit
trigger record for the acquisition memory controller and for a 512-record
buffer that software reads over the register port.

The design has two levels. The channel slice ``trg_slice`` is hardened once and
placed four times. The top level ``saltarello_trg`` holds the four slices, the
cross-channel trigger, the timestamp, the record buffer and the register port.
Ports, registers and formats are given in the Saltarello-TRG Interface.

2 Clocks and modes
==================

The two clocks are asynchronous to each other. Every flip-flop of the slice
runs on the sample clock.

.. table:: Clocks

   ========= ======= ================ ============= ===========================
   Clock     Port    Functional       Scan shift    Contents
   ========= ======= ================ ============= ===========================
   Sample    clk_smp 0.941 ns         10 ns         ingress, slices, trigger,
                                                    timestamp, record buffer,
                                                    register bus
   Register  clk_reg 5.0 ns           10 ns         register port front end
   ========= ======= ================ ============= ===========================

In the functional mode ``func`` the scan enable is 0. In the shift mode
``shift`` it is 1 and both clocks run at 10 ns. Every flip-flop except the
reset synchronizers is a scan flip-flop. Clock gates are integrated clock
gating cells whose test enable is driven by ``scan_en``. Macro read and write
enables are forced off while ``scan_en`` is 1.

3 Resets
========

Each domain has an active-low reset that is asserted asynchronously and
released through a two-flop synchronizer in its own domain. The register
domain's reset is also synchronized into the sample domain, and the sample
domain's reset into the register domain. The synchronizers are the only
flip-flops with an asynchronous reset. Control registers take a synchronous
reset from the synchronized signal, and datapath registers that are always
written before they are read have no reset. A register behind a clock gate
takes its reset through the gate's enable.

3.1 Distribution
----------------

Every stage of a reset chain is set from its synchronizer at the first clock
edge after assertion, and the stages release one cycle apart. The table below
gives the depth of each reset in register stages after its synchronizer.

.. table:: Reset depth

   ================ ========== ============= ===== =====================================
   Reset            Domain     Source        Depth Registers cleared
   ================ ========== ============= ===== =====================================
   ``smp_rst``      sample     ``rst_smp_n`` 1     top control registers, ``rst_smp``
                                                   of the four slices
   slice units      sample     ``smp_rst``   3     every unit of a slice, through its
                                                   boundary and distribution registers
   ``smp_rst_late`` sample     ``rst_smp_n`` 4     ingress valid bits, timestamp,
                                                   register bus master
   ``smp_reg_rst``  sample     ``rst_reg_n`` 4     start of an access by the bus master
   ``reg_rst``      register   ``rst_reg_n`` 1     register side of the crossing
   ``reg_smp_rst``  register   ``rst_smp_n`` 1     start and completion of an access on
                                                   the register side
   ================ ========== ============= ===== =====================================

``smp_rst_late`` is asserted with ``smp_rst`` and released three cycles after
it. The register reset enters the sample domain through its own synchronizer
and a chain of the same four stages. Both resets of the register domain pass
one register stage behind their synchronizers, because a reset is asserted at
any moment of a cycle. That stage takes the reset at the first or second
``clk_reg`` edge after assertion, and from the next edge on every register of
the crossing decides with it. Up to and including the edge at which the stage
takes it, the register side can still complete an access whose acknowledge it
has seen, with that access's read data, and take a request. Such a request is
executed after a sample reset, and at a register reset it is cleared before
the sample side can start it. Each reset is held for one more register clock
after its synchronizer releases. ``reg_ack`` is the acknowledge register ANDed
with the register reset taken straight from its synchronizer, so it falls as
soon as ``rst_reg_n`` is asserted.

3.2 Release sequence
--------------------

Edges are counted from the first ``clk_smp`` edge after ``rst_smp_n`` rises.
A reset register that is released at edge k lets its registers take their
first functional update at edge k + 1. The sample domain leaves reset in the
order below.

.. table:: Release of the sample domain

   ===== ===================================================================
   Edge  Event
   ===== ===================================================================
   1, 2  the synchronizer releases
   3     ``smp_rst`` is released, and the top control registers leave reset
   4     the slices' boundary reset register is released
   5     the slices' unit reset is released
   6     the slices' units run, and ``smp_rst_late`` is released
   7     the ingress row captures its first samples (STAMP cycle 0), and the
         register bus master can take a request
   ===== ===================================================================

If the synchronizer misses edge 1, every event moves one edge later. The
ingress row and the bus master enter reset first and leave it last, so no
sample or register access reaches a unit that is still in reset.

Inside the slice, ``rst_smp`` passes a boundary register and one distribution
register before it reaches the units. The slice first accepts ``smp_valid``
and ``cfg_req`` in the second cycle after ``rst_smp`` is first low (the cycle
that ends at edge 6), and the top holds both inputs low until then.

In the register domain, ``reg_rst`` is released at the third ``clk_reg`` edge
after ``rst_reg_n`` rises, and a request held on ``reg_req`` can be taken at
the fourth. The same holds for ``reg_smp_rst`` after ``rst_smp_n`` rises, so a
request held through a sample reset is taken at the fourth ``clk_reg`` edge
after the release.

3.3 Minimum lengths
-------------------

Each reset must be held low for at least 20 ns, with both clocks running.
Within its own domain a reset needs one clock edge, because the first edge
sets every stage of its chain, and 20 ns holds 21 sample clock edges and 4
register clock edges. The minimum is set by the register crossing. A reset
clears the handshake level that its domain drives, and the other domain must
see that level low before its own gate opens, or it takes a stale request or
acknowledge (Saltarello-TRG Design Review, DR-4). The table below gives both
cases for a reset of length L.

.. table:: Minimum reset lengths

   ============= ============================ ======================= ========
   Reset         Stale level low at the far   Far side's gate closed  Minimum
                 side by                      until at least          L
   ============= ============================ ======================= ========
   ``rst_reg_n`` 17.8 ns (``req_level``)      L + 5 sample cycles     13.1 ns
   ``rst_smp_n`` 17.8 ns (acknowledge level)  L + 2 register cycles   7.8 ns
   ============= ============================ ======================= ========

A register reset clears ``req_level`` at most three register cycles (15 ns)
after assertion, and the sample side sees it low within three sample cycles
(2.8 ns), by 17.8 ns. The bus master's gate ``smp_reg_rst`` stays closed
until at least L + 4.7 ns, so L must be at least 13.1 ns.

A sample reset clears the acknowledge level within three sample cycles
(2.8 ns), and the register side sees it low three register cycles (15 ns)
later, by 17.8 ns. The register side's gate ``reg_smp_rst`` stays closed until
at least L + 10 ns, so L must be at least 7.8 ns. A length of 20 ns covers
both cases with 6.9 ns to spare.

3.4 Reset of one domain
-----------------------

The table below gives the effect of a reset asserted in one domain alone, at
any time.

.. table:: Reset of one domain alone

   ============= ==============================================================
   Reset         Effect
   ============= ==============================================================
   ``rst_smp_n`` The sample domain restarts as in section 3.2, and each slice
                 runs its zeroing walk (section 4.5.4). No access is
                 executed while the reset lasts, and the register side
                 completes none after the edge at which its register stage
                 takes the reset (section 3.1). A
                 request pending on the register side is executed after the
                 bus master leaves reset, and ``reg_ack`` keeps its level
                 (section 5.3).
   ``rst_reg_n`` ``reg_ack`` falls at once, and ``req_level`` is cleared
                 one register cycle after the register stage takes the
                 reset (section 3.1). The
                 sample domain runs on, and the slices, trigger, timestamp and
                 record buffer keep their state. An access that the sample side
                 has started is completed without an acknowledge (section 5.3).
   ============= ==============================================================

4 Channel slice
===============

4.1 Level unit
--------------

The level unit compares each of the 16 samples of a cycle, and the previous
sample held from lane 15 of the last valid cycle, against the low level L and
the high level H in use. A sample s is above a level V when s >= V. A rising
crossing of V lies between samples a (earlier) and b when a < V <= b, and a
falling crossing when a >= V > b.

Lane 0 has no previous sample, and therefore no crossing, in the first valid
cycle after an invalid cycle (``smp_valid`` low) or after reset, and in a
valid cycle in which either level in use differs from those of the last valid
cycle. The levels travel with their samples through the pipeline, so that
every comparison and interpolation of one cycle uses the same pair.

4.2 Interpolator
----------------

Each crossing of level V between samples a and b is placed at e eighths of a
sample after a, where e = min(7, floor(8 (V - a) / (b - a))) for a rising
crossing and e = floor(8 (a - V) / (a - b)) for a falling one. The quotient is
computed by a three-step restoring division. The crossing's position is
p = 8l + e for lane l (section 4 of the Saltarello-TRG Interface).

4.3 Pairing
-----------

Crossings are taken in time order. Within one lane the two crossings of a
rising signal are ordered low before high, and those of a falling signal high
before low. A crossing closes an edge when the crossing just before it, on
either level, is the opening crossing of the same direction: a rising low
crossing before a rising high crossing makes a rising edge, and a falling high
crossing before a falling low crossing makes a falling edge. The opening
crossing is then cleared, so the next crossing has none before it. A runt
(a low crossing followed by a low crossing) and a dip (a high crossing
followed by a high crossing) make no edge.

The last crossing is carried across lanes and cycles. The first valid cycle
after an invalid cycle or after reset, and a valid cycle whose levels in use
differ from those of the last valid cycle (section 4.1), drop the carried
crossing and mark the run length unknown.

The edge time is the close time minus the open time, in eighths of a sample,
saturating at 65,535. An opening crossing that has been held for 511 cycles or
more gives an edge time of 65,535.

The run length of an edge is the time from the opening crossing of the
previous edge to the opening crossing of this edge, saturating at 65,535. The
previous edge counts even when it was dropped for want of a slot. The run
length is exact up to 65,535 also when the previous edge's opening crossing
was held for many cycles before its edge closed. The counters of cycles since
the carried crossing and since the last edge opened stop at 1023. The first
edge after an unknown run is measured and counted, but is not checked.

The low level in use may lie above the high level, from LEVELS or from
FRACTIONS with FL above FH. The order rules within a lane still apply, so a
transition that then crosses both levels between the same two samples makes
an edge whose closing crossing is not later than its opening one. Its edge
time is 0, and the edge is too fast for every window whose minimum is
above 0. A transition whose two crossings lie between different pairs of
samples makes no edge, because each of its crossings follows a crossing of
the other direction.

4.4 Classifier
--------------

The edges of a cycle are compacted, in time order, into ``EDGE_SLOTS`` (8)
slots. An edge that finds every slot taken is counted in DROPPED and is not
checked. Each slotted edge is counted in EDGES, checked or not, and
classified as 4d + r (section 4 of the Saltarello-TRG Interface). The
run-length bin r is 3 if the run length is at or above RUN_LIMIT_3, else 2 if
it is at or above RUN_LIMIT_2, else 1 if it is at or above RUN_LIMIT_1, and 0
otherwise.

A checked edge whose time is below WINDOW_k minimum is too fast, and one
above its maximum is too slow. An edge that is both, which needs a minimum
above the maximum, is reported as too slow (``evt_slow`` = 1). Each violation
is counted in VIOLATIONS and leaves the slice in its slot. The ``evt_pos``,
``evt_class`` and ``evt_slow`` fields of a slot are undefined while its
``evt_valid`` bit is 0.

Eight slots cover 8.5 Gb/s NRZ (two samples per bit) with the crossings
aligned to the sample grid. A cycle can hold up to 16 edges, one per lane,
and with jitter a cycle of a 8.5 Gb/s signal can hold a ninth edge, which is
dropped and counted.

4.5 Histogram and reference levels
----------------------------------

Each slice keeps a top and a base histogram of 256 bins of 32 bits, one
``fakeregfile_128x64`` macro each. Bin b is half b&1 (bits 31:0 for an even
bin) of word b>>1.

A 16-bit linear feedback shift register picks a lane each cycle. From that
lane the search runs upward through the lanes, wrapping at lane 15. The top
histogram counts the first sample at or above the mid level, and the base
histogram counts the first sample below it. A histogram whose search finds no
sample counts nothing in that cycle.

An update reads the word, increments the half, and writes that half alone
back two cycles later with the write mask, so the two bins of one word never
overwrite each other. The count of a bin whose write-back is still in flight,
or is being written in the cycle of the read, is forwarded to the next
update of the same bin.

When an update writes a count at or above AGING, an aging walk starts. It
halves every bin (rounded down) and both running mode counts, with updates
stopped, in 128 cycles after the write-backs in flight have landed. Reset and
CLEAR run the same walk writing zeros, after cancelling the write-backs in
flight, and set both mode counts to 0 and both mode bins to 0.

The running mode of each histogram is the bin whose update last wrote a count
above the mode count. Its count follows every later update of that bin.

The mid level is recomputed at the end of every window of 4096 cycles as
(min + max + 1) / 2 of the samples taken at the chosen lane during the
window. It is 128 after reset and CLEAR. The first window after a sample
reset ends with the sample of STAMP cycle 4091.

With AUTO set, at the end of each window, if no walk is running, both mode
counts are at least MODE_MIN and the top mode lies above the base mode, the
levels in use become L = B + floor(A x FL / 256) and H = B + floor(A x FH / 256),
where B is the base mode, A the top mode minus B, and FL and FH the fractions
of FRACTIONS. Otherwise the levels in use are those of LEVELS.

4.5.1 Start lane
~~~~~~~~~~~~~~~~

The start lane comes from a 16-bit Galois LFSR with the taps 0xB400
(x^16 + x^14 + x^13 + x^11 + 1). It is loaded with 0xACE1 at reset, advances
every cycle, valid or not, and gives the start lane in its bits 3:0. CLEAR
does not change it. The samples of STAMP cycle s meet the LFSR value reached
after s + 3 steps from the seed.

4.5.2 Update pipeline
~~~~~~~~~~~~~~~~~~~~~

The table below gives the end of the cycle in which each step of an update is
done, for a sample that is at the histogram's input in cycle n.

.. table:: Update pipeline

   ============ ==========================================================
   End of cycle Step
   ============ ==========================================================
   n            sample selected, bin registered
   n + 1        read address registered at the macro
   n + 2        macro read
   n + 3        word registered
   n + 4        count incremented, masked write lands, result registered
   n + 5        running mode updated
   ============ ==========================================================

An update reads its word before the write-backs of the two updates ahead of it
have landed, one a cycle after its read and one on the read edge itself. Two
result registers hold the counts of those updates and are forwarded to a
later update of the same bin, the more recent first. A bin count saturates at
2^32 - 1.

4.5.3 Aging walk
~~~~~~~~~~~~~~~~

The test "written count >= AGING" is registered, and the walk starts in the
cycle after the registered test is seen. The samples of the five cycles after
the sample whose update met the threshold are still counted. Updates then
stop and the operations in flight drain. Both mode counts are halved, and the
128 words are read and written back halved. One aging walk halves both
histograms. STATUS[17] is high for 137 cycles. The walk starts once the
updates in flight have landed, so when the last r of those five cycles (up to
four) carry no valid sample and no bin read, it starts and ends r cycles
earlier, and STATUS[17] is high for 137 - r cycles. An aging walk does not change
the levels in use, but a window that ends while it runs is not eligible for
AUTO.

4.5.4 Zeroing walk
~~~~~~~~~~~~~~~~~~

Reset or CLEAR cancels every operation in flight and starts the zeroing walk.
STATUS[17] is high during reset and for 132 cycles after it, and for 132
cycles from the second cycle after a CLEAR write is executed. CLEAR also sets
the mid level to 128, restarts the window of 4096 cycles, and sets AUTO in use
to 0, so the levels in use return to those of LEVELS. After a sample reset,
the first sample that the histograms count is that of STAMP cycle 128.

4.5.5 Mid level and levels in use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mid level is computed in the last cycle of a window and includes that
cycle's sample. The first sample of the next window is still split at the old
mid level. A window with no valid cycle keeps the mid level. An invalid
cycle counts in neither histogram and in neither the minimum nor the maximum.

AUTO eligibility is tested in the last cycle of a window, and the levels
chosen at a window's end are in use from the sample 11 cycles after the
window's last. With AUTO off, the levels in use follow LEVELS one
cycle after the register is written, before ``cfg_ack`` is raised.

4.5.6 Bin reads
~~~~~~~~~~~~~~~

A bin read is taken once for each request, and only while no walk or drain
runs. It takes its histogram's update slot for one cycle, and the other
histogram still counts that cycle's sample. The count returned includes every
update of the earlier cycles, forwarded as for an update.

4.6 Registers
-------------

The slice register block decodes the ``cfg`` bus, holds the registers of the
Saltarello-TRG Interface, section 6.3, and keeps the counters. A bin read is
passed to its histogram, which answers in the read slot described in
section 4.5.

The register block's read data is 0 whenever its acknowledge is low. The
slice's ``cfg_rdata`` output register captures that read data in every cycle
in which the acknowledge is high, so it holds the last captured value after
``cfg_ack`` falls, and it has no reset.

The EDGES and DROPPED increments of a cycle are formed one cycle after
stage 7 (section 6), and the VIOLATIONS increment one cycle after the
boundary output register. Each increment is registered once more before it is
added, so a clearing write loses the increment registered in the cycle before
it.

Each of the 15 configuration words (CTRL, LEVELS, FRACTIONS, MODE_MIN, AGING,
RUN_LIMITS_A, RUN_LIMITS_B and WINDOW_0 to WINDOW_7) has its own clock gate,
enabled by its write strobe or by reset.

5 Top level
===========

5.1 Cross-channel trigger
-------------------------

The trigger takes every violation of the cycle from the four slices with its
position. Violations are ordered by time, and at one position by channel,
lower channel first.

In the Boolean mode (TRG_CTRL.MODE = 0) channel c is active at time t when it
had a violation at a time t' with t' <= t < t' + 8W, where W is TRG_ACTIVE in
samples (at least 16). A violation of channel c at time t fires when
TRG_TABLE bit {a3, a2, a1, a0} is 1, where a_d is the activity of channel d
at t (a_c is 1). Every violation opens its channel's activity window, in
either mode and whether or not a trigger is accepted.

In the A-then-B mode (TRG_CTRL.MODE = 1) a violation matches A when its
channel is TRG_A_SEL's channel and its class and kind are enabled in
TRG_A_SEL, and likewise for B. Violations are taken in order, and a violation
that matches both is taken as B first and then as A. A B violation at time t
fires when an A condition is pending from an A violation at t_A with
t - t_A < 8W, where W is TRG_AB_WIN in samples. Every B violation ends the
pending A condition, whether or not the trigger is accepted, and every A
violation starts a new one.

A trigger is accepted when TRG_CTRL.ENABLE is 1, ``trg_arm`` is high,
``trg_holdoff`` is low and no holdoff is running. Where several violations fire in one cycle, the earliest is recorded.
At most one record is made per cycle.

The time of a violation is the time of its edge's closing crossing, as the
Saltarello-TRG Interface, section 4, defines it from the position.

Activity that starts at t' ends at t' + 8W, and the channel is inactive at
that time. A write to TRG_ACTIVE or TRG_AB_WIN applies to windows opened by
violations after the write, and a running window keeps its end. With
TRG_AB_WIN = 0 the A-then-B mode never fires. The pending A condition is
cleared while MODE is 0. In the A-then-B mode it starts and ends as described
above, whatever the values of ENABLE, ``trg_arm`` and ``trg_holdoff``.

With TRG_HOLDOFF = 0 a trigger can be accepted in every cycle. A trigger
accepted in cycle m makes the cycles m + 1 to m + H refuse triggers, where H
is TRG_HOLDOFF in cycle m.

5.2 Timestamp and record buffer
-------------------------------

The 48-bit timestamp counts sample clock cycles as defined for STAMP in the
Saltarello-TRG Interface, section 5. Each accepted trigger is driven on
``trg_rec_*`` and stored in the record buffer, two ``fakeram_256x64`` banks
selected by the lowest bit of the record index.

The trigger decision takes TRG_CTRL.ENABLE and TRG_CTRL.MODE of one cycle,
and the record's MODE bit is TRG_CTRL.MODE in that cycle.
``trg_rec_data`` holds the last record while ``trg_rec_valid`` is low, and is
0 after reset. TRG_COUNT counts every accepted trigger, including the records
lost to a full buffer.

The buffer is full when its count, taken before a REC_HI removal in the same
cycle, is 512, so a record that arrives in the cycle of that removal is lost.
A REC_LO read finds the buffer empty or not when the read reaches the bank,
not when it is requested. STAMP_LO returns the count of the cycle in which the
read is executed. Writes to read-only registers are ignored, and a write to
REC_LO or REC_HI removes nothing.

5.3 Register front end
----------------------

The register front end captures each request in the register domain and
passes it to the sample domain by a level handshake through two-flop
synchronizers, with address and data held stable across the crossing. The
sample side executes the access on the top-level registers or on the ``cfg``
bus of the addressed slice, and returns the acknowledge the same way.

A request that the sample side has already started when the register domain
is reset is completed, and its acknowledge is never raised. After that reset
the register side starts no new request until the acknowledge level that it
receives from the sample side is low. A ``reg_ack`` that is already high when
the sample domain alone is reset stays high until ``reg_req`` falls.

6 Pipeline and latency
======================

The sample bus to trigger record latency is 13 cycles, against a limit of 15.

.. table:: Pipeline stages

   ===== ===== ======================================================
   Stage Level Work
   ===== ===== ======================================================
   1     top   ingress register
   2     slice boundary input register
   3     slice level comparison and crossing flags, samples and levels
               registered once for each group of 4 lanes
   4     slice interpolation operands and first quotient bit
   5     slice last two quotient bits and crossing position
   6     slice pairing, carried crossing and edge close
   7     slice compaction into slots, run-length history
   8     slice run length, edge time and class, edge time compared
               with all eight windows (window registers read)
   9     slice result for the edge's class, boundary output register
   10    top   channel event register beside the trigger
   11    top   A and B conditions, channel activity, ordering by position
   12    top   trigger decision (arm, holdoff, Boolean or A-then-B)
   13    top   record output register driving ``trg_rec_*``
   ===== ===== ======================================================

The slice datapath has 73 clock gates, as the table below gives. Each gate is
enabled only when its registers take new data, so the positions, classes and
operands behind a closed gate keep stale values.

.. table:: Clock gates of the slice datapath

   ====== =============================================== =====
   Stage  Gated registers                                 Gates
   ====== =============================================== =====
   2      samples, ``cfg`` request fields                 2
   3      previous sample and levels of the last valid    5
          cycle, samples and levels of each lane group
   4 to 6 per lane and stage                              48
   7, 8   per slot and stage                              16
   9      event fields, ``cfg_rdata``                     2
   ====== =============================================== =====

7 Size
======

The planned size of each level is its count of synthesized cells at
``EDGE_SLOTS`` = 8, which replaces the first plan. Sizes are counted in the
standard cells of a level's own, without its macros and slices. The layout
adds cells to the synthesized netlist, and sections 7.1 and 7.2 give them
stage by stage for run C5, counted by ``scripts/cell_census.tcl``. Each cell
is sorted into one of the classes of the table below, by its master, by its
name in the synthesized netlist or by the prefix of its instance name. No
cell of run C5 falls outside these classes.

.. table:: Cell classes of the census

   ============================= ===============================================
   Class                         Cells
   ============================= ===============================================
   Synthesized logic cells       cells of the synthesized netlist under their
                                 synthesized names, flip-flops and clock gates
                                 included
   Scan flip-flops               synthesized DFFHQN flip-flops swapped for SDFH
                                 by the scan stage, counted in the synthesized
                                 logic as well
   Resized                       synthesized cells whose master differs from
                                 synthesis other than by the scan swap, counted
                                 in the synthesized logic as well
   Scan port buffers             ``scan_in_buffer``, ``scan_out_buffer``
   Design repair buffers         ``place`` (timing-driven placement), ``input``
                                 and ``output`` (port buffers), ``wire``,
                                 ``load_slew`` and ``fanout`` (design repair)
   Clock tree buffers            ``clkbuf``, ``clkload``, ``delaybuf``,
                                 ``clkdelay``, ``clkrep``
   Hold buffers                  ``hold``
   Setup repair buffers          ``rebuffer``, ``split``, ``clone``
   Taps and end caps             cells of well tap masters (instances
                                 ``TAP_TAPCELL_ROW`` and ``PHY_EDGE_ROW``)
   Fillers and decaps            filler and decap masters, left out of the totals
   ============================= ===============================================

7.1 Channel slice
-----------------

The planned size of the slice is 28,064 cells, the count of its synthesis at
``EDGE_SLOTS`` = 8, with 3,021 flip-flops. It replaces the first plan of
24,000 cells. The table below gives the planned size by unit, from the first
slice synthesis, beside the first plan and the unit synthesis of the slice
datapath. The unit synthesis synthesizes each datapath unit of the current
RTL with the flow's hierarchy settings, and gives the clock gates of each unit
after its other cells. Flip-flops are included in the cells. The synthesis of
run C5 gives the same counts by unit.

.. table:: Cells of the slice by unit

   ===================================== ========== =========== =========== ==============
   Unit                                  First plan Planned,    Flip-flops  Unit synthesis
                                                    first slice             of the slice
                                                    synthesis               datapath
   ===================================== ========== =========== =========== ==============
   Level                                 1,500      1,428       298         1,164 + 5
   Interpolator                          6,000      9,651       610         6,982 + 32
   Pairing                               4,000      1,812       224         1,584 + 16
   Classifier (compaction, check)        7,500      7,249       436         5,687 + 16
   Histogram                             2,500      4,670       598         not run
   Registers                             2,500      2,580       547         not run
   Boundary registers, clock gates       \-         674         308         653 + 4
   Total                                 24,000     28,064      3,021       16,070 + 73
   ===================================== ========== =========== =========== ==============

In the unit synthesis the compaction unit (``trg_compact``) takes 1,897 cells
and 8 clock gates, and the check (``trg_classifier``) 3,790 cells and 8 clock
gates. Its total covers the datapath units and the slice's own logic only.

The first plan took a flip-flop as one cell. The kit's DFFHQN has only an
inverted output, and synthesis puts an inverter behind 2,321 of the 3,021 flip-
flops, which accounts for more than half of the excess. The interpolator holds
32 three-step divisions of about 260 cells each beside their registers. The
histogram carries the 436 flip-flops of its two bank pipelines (read word, two
forwarding registers and the mode count of each bank), and its lane search
(1,076 cells) and level computation (956 cells). The pairing unit stays under
its first plan, because its find-last scan moves only three flags and a
7-bit position through its four levels.

``EDGE_SLOTS`` stays at 8. Eight slots are needed to measure 8 edges per cycle
(8.5 Gb/s), and 8 is the only value from 6 to 10 that meets the throughput
goal with the fewest cells. The planned size is therefore the count at 8.

The table below gives what the layout of run C5 adds to the synthesized
slice. Each column holds the database at the end of a stage. Column 1 is
synthesis and 2_3 follows the taps (2_1), the scan swap (2_2) and the power
grid. Column 3_3 follows global placement, the port buffers and design repair
(3_2) and detailed placement. Column 3_4 follows scan stitching, 4_1 the clock
tree with its design, setup and hold repair, and 5_1 global routing with its
repair. Column 6 is the final database, to which fill and detailed routing add
only fillers and decaps. The totals leave fillers and decaps out.

.. table:: Cells added by the layout of the slice, run C5

   ============================== ======== ======== ======== ======== ======== ======== ========
   Class                          1        2_3      3_3      3_4      4_1      5_1      6
   ============================== ======== ======== ======== ======== ======== ======== ========
   **Cells**
   Synthesized logic cells        28,064   28,064   28,064   28,064   28,064   28,064   28,064
   Of these, scan flip-flops      0        3,021    3,021    3,021    3,021    3,021    3,021
   Of these, resized              0        0        195      195      201      559      559
   Scan port buffers              0        0        0        8        8        8        8
   Design repair buffers          0        0        1,011    1,011    1,017    1,488    1,488
   Clock tree buffers             0        0        0        0        626      626      626
   Hold buffers                   0        0        0        0        1,747    1,784    1,784
   Setup repair buffers           0        0        0        0        4        4        4
   Taps and end caps              0        1,384    1,384    1,384    1,384    1,384    1,384
   Total                          28,064   29,448   30,459   30,467   32,850   33,358   33,358
   Fillers and decaps             0        0        0        0        0        0        39,046
   **Cell area (um2)**
   Synthesized logic cells        3,448.3  3,668.5  3,671.7  3,671.7  3,671.7  3,678.1  3,678.1
   Of these, scan flip-flops      0.0      1,101.2  1,101.2  1,101.2  1,101.2  1,101.2  1,101.2
   Of these, resized              0.0      0.0      12.2     12.2     12.7     38.3     38.3
   Scan port buffers              0.0      0.0      0.0      0.6      0.6      0.6      0.6
   Design repair buffers          0.0      0.0      95.5     95.5     95.9     140.8    140.8
   Clock tree buffers             0.0      0.0      0.0      0.0      132.2    132.2    132.2
   Hold buffers                   0.0      0.0      0.0      0.0      127.4    130.1    130.1
   Setup repair buffers           0.0      0.0      0.0      0.0      0.3      0.3      0.3
   Taps and end caps              0.0      40.4     40.4     40.4     40.4     40.4     40.4
   Total                          3,448.3  3,708.9  3,807.5  3,808.1  4,068.4  4,122.4  4,122.4
   Fillers and decaps             0.0      0.0      0.0      0.0      0.0      0.0      3,395.4
   ============================== ======== ======== ======== ======== ======== ======== ========

The layout adds 5,294 cells (18.9%) and 674.1 um2 (19.5%) to the synthesized
slice. The scan swap adds 220.2 um2 without adding a cell. Without its taps
and end caps the routed slice holds 31,974 standard cells in 4,082.0 um2,
and the hold buffers take 3.2% of that area. At detailed placement 99.2% of
the slice's cells are LVT.

7.2 Top level
-------------

The planned size of the top's own logic is 15,952 cells, the count of the
first top synthesis, with 2,361 flip-flops, 8 synchronizer flip-flops and 14
clock gates. It replaces the first plan of 13,000 cells, and no logic is
added to reach a size (Saltarello-TRG Design Review, DR-21). The table below
gives the planned size by unit beside the first plan. The synthesis of run C5
gives the same counts by unit.

.. table:: Cells of the top level by unit

   ========================================== ========== =================
   Unit                                       First plan Planned, first
                                                         top synthesis
   ========================================== ========== =================
   Ingress row and port buffers               1,300      1,037
   Cross-channel trigger                      5,500      11,681
   Timestamp, record formation, output        700        813
   Record buffer control                      700        772
   Register front end, bridge, top registers  2,800      1,604
   Resets, clock gates, repair, tree          2,000      45
   Total                                      13,000     15,952
   ========================================== ========== =================

The trigger holds the Boolean mode (5,031 cells), the A-then-B mode (3,936)
and the registers of stages 10 to 12 with the selection of the earliest
violation (2,714). The Boolean mode compares each of the 32 violations of a
cycle with the first violation and the carried activity of the other three
channels, and selects one of 16 truth-table bits for each. The A-then-B mode
orders and measures each of the 64 pairs of A and B candidates. The
timestamp takes 505 cells and the record output 308. The register front end
takes 216 cells, the bridge 483 and the top registers 905. The last unit row
holds only the 45 synthesized cells of the reset unit. The clock gates are
counted in their units, and the repair and tree buffers come with the layout.

The table below gives what the layout of run C5 adds to the top's own cells,
in the classes of section 7. Column 1 is synthesis and 2_3 follows
the taps (2_1), the scan swap (2_2) and the power grid. Column 3_2 follows
timing-driven global placement (3_1) and the scan chains, and 3_4 the port
buffers, design and setup repair (3_3) and detailed placement. Column 4_1
follows the clock tree with its repair, and 5_3 global routing with its
repair (5_1, 5_2) and detailed routing. Columns 5_4 and 5_5 follow the first two repair rounds
after routing. Column 6 is the final database, which holds the cells of the
third round (5_6). The top has no scan port buffers, and their row is left
out.

.. table:: Cells added by the layout of the top level, run C5

   ============================== ======== ======== ======== ======== ======== ======== ======== ======== ========
   Class                          1        2_3      3_2      3_4      4_1      5_3      5_4      5_5      6
   ============================== ======== ======== ======== ======== ======== ======== ======== ======== ========
   **Cells**
   Synthesized logic cells        15,952   15,952   14,661   14,661   14,661   14,661   14,661   14,661   14,661
   Of these, scan flip-flops      0        2,361    2,361    2,361    2,361    2,361    2,361    2,361    2,361
   Of these, resized              0        0        311      319      341      345      345      394      435
   Design repair buffers          0        0        2,557    3,427    3,433    3,565    3,565    3,564    3,646
   Clock tree buffers             0        0        0        0        323      317      387      390      410
   Hold buffers                   0        0        0        0        5,386    5,386    5,386    6,562    6,775
   Setup repair buffers           0        0        0        40       5        5        5        5        6
   Taps and end caps              0        3,703    3,703    3,703    3,703    3,703    3,703    3,703    3,703
   Total                          15,952   19,655   20,921   21,831   27,511   27,637   27,707   28,885   29,201
   Fillers and decaps             0        0        0        0        0        51,701   51,669   51,676   51,621
   **Cell area (um2)**
   Synthesized logic cells        1,993.9  2,166.1  2,074.0  2,074.3  2,074.5  2,074.6  2,074.6  2,074.6  2,074.8
   Of these, scan flip-flops      0.0      860.6    860.6    860.6    860.6    860.6    860.6    860.6    860.6
   Of these, resized              0.0      0.0      22.2     22.9     24.8     25.1     25.1     30.3     34.4
   Design repair buffers          0.0      0.0      225.0    317.8    320.2    343.8    343.8    343.8    356.4
   Clock tree buffers             0.0      0.0      0.0      0.0      61.8     61.2     79.3     79.9     82.0
   Hold buffers                   0.0      0.0      0.0      0.0      393.1    393.1    393.1    478.9    494.4
   Setup repair buffers           0.0      0.0      0.0      4.8      0.4      0.4      0.4      0.4      0.5
   Taps and end caps              0.0      108.0    108.0    108.0    108.0    108.0    108.0    108.0    108.0
   Total                          1,993.9  2,274.0  2,406.9  2,504.9  2,958.0  2,981.0  2,999.1  3,085.5  3,116.0
   Fillers and decaps             0.0      0.0      0.0      0.0      0.0      7,697.8  7,679.8  7,593.4  7,562.9
   ============================== ======== ======== ======== ======== ======== ======== ======== ======== ========

Timing-driven global placement removes 1,290 synthesized buffers and adds
2,557 buffers of its own, and the scan chains remove one tie cell. The tree
stage removes 39 buffers that placement left on the clock nets. The layout
adds 13,249 cells (83.1%) and 1,122.1 um2 (56.3%) to the
synthesized top. Without its taps and end caps the routed top holds 25,498
standard cells in 3,008.0 um2, and the hold buffers take 16.4% of that
area. The
routed block of run C5 holds 153,394 standard cells without taps and
fillers, 31,974 in each slice and 25,498 at the top, and 10 macros.

8 Floorplan and clocking
========================

8.1 Slice outline
-----------------

The slice is a 2:1 rectangle, standing upright, at 53% utilization of
standard cells and macros over the core. The core area A is the synthesized
cell area with the scan flip-flops' extra width and an allowance of 5% for
repair buffers and taps, plus the macro area, divided by 0.53. With a margin m
of 1.08 um on each side, the die width W follows from (W - 2m)(2W - 2m) = A and
is rounded up to 0.27 um. The table below gives the figures of the first
slice placement.

.. table:: Slice outline

   ======================================== ======================
   Figure                                   Value
   ======================================== ======================
   Standard cell area, synthesized          3,448.3 um2
   Scan flip-flop swap                      220.2 um2
   Macro area                               561.8 um2
   Core area needed                         8,327.8 um2
   Die                                      66.420 x 132.840 um
   Core                                     64.260 x 130.680 um
   Utilization after placement              52.0%
   ======================================== ======================

8.2 Slice macros and pins
-------------------------

The two histogram macros (8.36 um by 33.6 um, pins on one long edge on M4)
cannot share one edge with their halos, so one stands against each side edge
(Saltarello-TRG Design Review, DR-20). The base histogram's macro stands at
the west edge, mirrored (MY), and the top histogram's at the east edge (R0),
so both pin edges face the logic between them. Both take their samples from
the boundary input registers, as the level unit does, so they stand beside
the south band that holds those registers, the level unit and the histogram
logic. They sit at the lowest row that keeps their 2 um halo, at y = 3.24 um in
the first slice placement.

The slice's pins are on M5, on the south and north edges, as the table below
gives.

.. table:: Slice pin edges

   ====== ================================ =============================================
   Edge   Pins                             Placement
   ====== ================================ =============================================
   south  ``smp_data``                     lane 0 at the west, each lane's 8 pins under
                                           its own column between the macros
   south  ``smp_valid``, ``clk_smp``       in a 2 um gap at the middle
   south  ``scan_en``, ``scan_in``         west end, beside the west macro
   north  ``scan_out``, ``evt_*``          west 55% of the edge, slot 0 at the west
   north  ``rst_smp``, ``cfg_*``           east 45% of the edge
   ====== ================================ =============================================

Signals are routed on M2 to M6 and the clock on M4 to M6. The supply pins are
the M6 straps.

8.3 Top level
-------------

The four slices stand in a row along the south side, channel 0 at the west,
with their origins on a grid of 0.432 um by 2.16 um so that every slice pin
lies on a routing track. The channels between the slices are 10 um rounded up
to that grid. A strip under the slices holds the port buffers and the ingress
row, and a strip above them holds the channel event registers, the trigger,
the timestamp and the record output register. A strip of 3.8 um at the west
takes the scan ports. The east column holds 12 um of logic, the two record
macros (16.72 um by 42.0 um) with their pins facing west, and a margin of
3 um. Bank 1 stands under the north strip, where records are formed, and bank 0
below it, and the register front end takes the south of the column. The table
below gives the figures of the first top placement.

.. table:: Top floorplan

   ======================================== ======================
   Figure                                   Value
   ======================================== ======================
   Die                                      329.184 x 162.270 um
   Slice, as placed                         64.530 x 129.060 um
   Channel between slices                   10.206 um
   South strip                              8.64 um
   North strip                              20.2 um
   ======================================== ======================

The first top placement used the views of an earlier slice placement. The top
outline is derived from the slice outline and follows it.

The top's ports are grouped by interface on the edges below. Pins on the
south and north edges are on M5, and pins on the east and west edges on M4.

.. table:: Top pin edges

   ====== ============================================ ====================================
   Edge   Ports                                        Placement
   ====== ============================================ ====================================
   south  ``smp_valid``, ``smp_data``                  each bit under its slice pin, in
                                                       channel order from west to east
   south  ``clk_smp``, ``rst_smp_n``                   in the channel at the centre
   north  ``trg_arm``, ``trg_holdoff``, ``trg_rec_*``  over slices 1 and 2
   east   ``clk_reg``, ``rst_reg_n``, ``reg_*``        along the edge
   west   ``scan_en``, ``scan_in[15:0]``               level with the south strip
   west   ``scan_in[19:16]``, ``scan_out``             level with the north strip
   ====== ============================================ ====================================

The top routes signals on M1 to M7 and carries power on M8 and M9.

8.4 Clocks
----------

``clk_smp`` (0.941 ns) clocks the slices, the ingress row, the trigger, the
timestamp, the record buffer and the sample side of the register crossing.
``clk_reg`` (5.0 ns) clocks only the register side of the crossing, at the
east edge. Both run at 10 ns in shift mode. Each level builds its own tree, and
clock nets are limited to a slew of 80 ps.

The slice's tree has a BUFx12f root and BUFx4, BUFx8 and BUFx12f buffers over
clusters of up to 20 sinks within 40 um. The histogram macros' clock pins are
taken off the net before the tree is built, and each is then driven by a
buffer of its own beside the nearest leaf buffer, from that leaf's input, so
the macros see as many buffers as the flip-flops do. A BUFx4 beside the
clock port drives the tree's root, so that the port's driver sees one small
input and the slice's clock pin presents little capacitance to the top.

At the top, ``clk_smp`` enters at the south centre. The top's tree is built
without the slices, whose clock pins are fed from the port buffer through
one BUFx12f beside the port and one BUFx12f under each pair of neighbouring
slices. The tree builder's own latency balance is turned off, since it padded
the register tree with hundreds of delay buffers to the slices' insertion.
Instead, the flow balances the tree in two steps after it is built:

* Each clock gate moves up the tree to the lowest net that clocks it early
  enough, and delay buffers at its clock input bring the mean arrival of its
  registers to that of the ungated registers.
* Delay buffers at the root of the top's tree bring the mean arrival of the
  top's registers to the mean arrival at the slices' clock pins plus the
  slice's insertion delay, as the slice's slow timing view gives it.

The clock network is then kept as built through every later repair. A flat
timing run of the whole hierarchy checks the balance at each corner.

8.5 Scan chains
---------------

Every flip-flop except the reset synchronizers is a scan flip-flop, stitched
after placement into chains that never mix clocks and never end on a
synchronizer's first stage. The table below gives the chains.

.. table:: Scan chains

   =========== ========= =========== ===================================================
   Chains      Level     Clock       Contents
   =========== ========= =========== ===================================================
   4c to 4c+3  slice c   ``clk_smp`` the slice's 3,021 flip-flops (first slice synthesis),
                                     entering at the south edge and leaving at the north
   16 to 18    top       ``clk_smp`` the top's sample domain flip-flops
   19          top       ``clk_reg`` the register side of the crossing
   =========== ========= =========== ===================================================

9 Power
=======

9.1 Grids
---------

Both levels have rails along the rows on M1 and M2 and straps on M5 and M6.
The slice's M6 straps are its supply pins, and the top adds M7, M8 and M9
over the whole die. The table below gives the straps of each level.

.. table:: Power grid

   ===== ========== ======== ======== ===========================================
   Layer Level      Width    Pitch    Use
   ===== ========== ======== ======== ===========================================
   M1    both       0.018 um 0.54 um  rails, following the cell pins
   M2    both       0.018 um 0.54 um  rails over M1
   M5    slice      0.12 um  2.7 um   straps, and vias to the macros' M4 pins
   M5    top        0.12 um  5.4 um   straps
   M6    both       0.288 um 5.4 um   straps, the slice's supply pins
   M7    top        0.544 um 10.8 um  straps landing on the slices' M6 pins
   M8    top        1.6 um   8.64 um  straps
   M9    top        1.6 um   8.64 um  straps, the top's supply pins and feeds
   ===== ========== ======== ======== ===========================================

The M7 width matches the widest V6 bar cut, which must span the strap. Each
slice is joined to the top's M7 by 144 VDD and 120 VSS via stacks from M6 to
M7.

9.2 Static IR drop
------------------

The static drop limit of 3% per rail is split between the levels, since
their drops add. The slice takes 0.5% and the top 2.5%, from the feed points
to the slice pins and to the top's own cells (Saltarello-TRG Design Review,
DR-7). Each ``fakeregfile_128x64`` macro is taken at 2 mW and each
``fakeram_256x64`` macro at 3 mW.

At about 1.1 W/mm2 over the die, point feeds on a pitch of 50 um would drop
about 2.5% at the top, so the supply is fed through pad-sized areas on M9. The
die is divided into columns and rows of at most 50 um, and each rail has one
pad of 16 um in each of them, VDD and VSS alternating along x. A pad feeds
every M9 strap of its net that it covers, at points 4 um apart along the
strap. The table below gives the feeds of the first top placement.

.. table:: Supply feeds

   ======================================== ======================
   Figure                                   Value
   ======================================== ======================
   Pad size                                 16 um
   Pads per rail                            7 x 4
   Pad pitch                                47.0 x 40.6 um
   Feed points, VDD                         208
   Feed points, VSS                         192
   ======================================== ======================

The feed points are written by ``flow/top_feeds.tcl`` from the top's grid into
the sign-off configuration. In the slice's first routed run (run S3) the
drop was 0.763% on VDD and 0.777% on VSS against its 0.5% share, highest at
the east histogram macro, whose M4 rails took their current through one M5
strap, and at the rows that end at its halo. With the M5 straps at half the
pitch, the second routed run (run S4) reads 0.40% on VDD and 0.41% on VSS.
The top's drop has not been measured.

10 Timing budgets
=================

10.1 Reference of the port budgets
----------------------------------

Every port budget counts from the mean clock arrival at the registers of the
block that owns the port, which the SDC sets with ``at_mean_arrival``. A
neighbouring block therefore needs this block's insertion delay at each
corner to place its own launch and capture edges. The table below gives the
insertion delays, from the clock port to the mean arrival at the registers.
The slice's figures come from the sign-off of its second routed run (run
S4), and the top's are to be measured in its first routed run.

.. table:: Insertion delay

   ================== =========== ================= ================= =================
   Level              Clock       SS                TT                FF
   ================== =========== ================= ================= =================
   ``trg_slice``      ``clk_smp`` 264 ps            196 ps            158 ps
   ``saltarello_trg`` ``clk_smp`` to be measured    to be measured    to be measured
   ``saltarello_trg`` ``clk_reg`` to be measured    to be measured    to be measured
   ================== =========== ================= ================= =================

10.2 Slice port budgets
-----------------------

Every slice input and output is registered at the slice boundary, and the top
drives and captures it with a register beside the slice (the ingress row under
the south edge, the event registers and the register bus above the north
edge).
A port path therefore holds one register and a short wire on each side, and
the period less the setup uncertainty is split evenly between the two sides.
The budgets below apply to every slice port, ``rst_smp`` and the scan ports
included, and hold is checked from the clock edge itself.

.. table:: Slice port budgets

   ====== ========= ============== =============== ============
   Mode   Period    Input delay    Output delay    Minimum
   ====== ========= ============== =============== ============
   func   941 ps    456.5 ps       456.5 ps        0
   shift  10,000 ps 4,986 ps       4,986 ps        0
   ====== ========= ============== =============== ============

The top's port budgets are given in the Saltarello-TRG Integration Notes.

10.3 Flow constraints
---------------------

Sign-off times the ``func`` and ``shift`` modes with ``scan_en`` set by case
analysis. An integrated clock gate whose test enable is held at 1 passes no
clock edge in OpenSTA, so a flow that held ``scan_en`` at 1 would leave the
registers behind clock gates untimed in shift mode. The flow therefore times
one SDC for each level with ``scan_en`` free, so that placement, clock tree and
routing repair see the scan hops and the gated registers at the functional
period (Saltarello-TRG Design Review, DR-6).

In both flow SDCs the sample clock paths from ``scan_en`` take ten cycles
(9.41 ns) for setup, with their hold check at the launch edge, because
``scan_en`` changes only between shift and capture while the clocks run at
10 ns, and must then be stable ten sample periods before the next edge
(Saltarello-TRG Interface, section 2.3). The scan shift simulation changes
``scan_en`` at exactly that separation and flags any shorter one. At the top,
the register clock's paths from ``scan_en`` keep one period of 5 ns. Both
flow SDCs set a fanout limit (16 in the slice, 20 at the top), so that repair
builds trees for ``scan_en`` and the reset distribution instead of buffer
chains.

10.4 ECO margins
----------------

The production stepping adds 5 ps of hold uncertainty and lowers the data
slew limit from 160 ps to 120 ps, and its ECO may change at most 3% of the
standard cells of each level. That allowance is 948 cells in the slice
(31,610 cells in its first routed run, run S3) and about 540 at the top (17,957
cells at the first top placement). Hold buffers must stay under 8% of the
cell area (Saltarello-TRG Design Review, DR-8).

The base flow's repair margins are derived from the first routed run of each
level, which counts two figures. The first is the number of nets whose data
slew lies between 120 ps and 160 ps, each of which needs one resize or buffer.
The second is the number of hold endpoints at the fast corner with less than
5 ps of slack, with those that the flat timing run reads below 5 ps added,
each of which needs about one buffer. If their sum is above half of the
allowance, the next run repairs slew to a lower target and hold with a larger
margin, until the sum fits in half of the allowance. The other half is kept
for the ECO's own fixes and for the resizes that its buffers cause. The hold
margin starts at 15 ps, which covers the added 5 ps and the 4 to 6 ps by which
flat timing reads block hold worse than the block alone.

11 Macro models
===============

The platform's Verilog model of ``fakeregfile_128x64`` is single-port, and the
models of both macro types OR their writes into the array, so the project
uses its own behavioural models, with the pins of the kit's LEF, in every
simulation of RTL and netlists (Saltarello-TRG Design Review, DR-14). The
table below gives their behaviour.

.. table:: Macro models

   ====================== ============================ ===========================================
   Macro                  Write                        Read
   ====================== ============================ ===========================================
   ``fakeregfile_128x64`` masked write on ``wclk``,    registered on ``rclk`` while ``ren_in`` is
                          bits of ``wmask_in`` at 1    high, output held while it is low. A read
                          take ``wdata_in`` and the    on the edge that writes the same word
                          rest keep their value        returns the old contents.
   ``fakeram_256x64``     whole word, with ``ce_in``   registered with ``ce_in`` high and
                          and ``we_in`` high           ``we_in`` low, output held otherwise
   ====================== ============================ ===========================================

The kit gives both macros a typical timing view only. Their cells take a
derate of 10% in every mode, and every timing figure that rests on them is an
estimate.
