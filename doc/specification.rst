..
   ============================================================================
   specification.rst : function, pipeline, resets and floorplan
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
cycle after an invalid cycle (``smp_valid`` low), after reset, and in a cycle
in which either level in use differs from the last cycle's. The levels travel
with their samples through the pipeline, so that every comparison and
interpolation of one cycle uses the same pair.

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

The last crossing is carried across lanes and cycles. An invalid cycle or a
change of the levels in use clears it and marks the run length unknown.

The edge time is the close time minus the open time, in eighths of a sample,
saturating at 65,535. An opening crossing that has been held for 511 cycles or
more gives a saturated edge time.

The run length of an edge is the time from the opening crossing of the
previous edge to the opening crossing of this edge, saturating at 65,535. The
previous edge counts even when it was dropped for want of a slot. The first
edge after an unknown run is measured and counted, but is not checked.

4.4 Classifier
--------------

The edges of a cycle are compacted, in time order, into ``EDGE_SLOTS`` (8)
slots. An edge that finds every slot taken is counted in DROPPED and is not
checked. Each slotted edge is counted in EDGES and classified as 4d + r
(section 4 of the Saltarello-TRG Interface). A checked edge whose time is
below WINDOW_k minimum is too fast, and one above its maximum is too slow.
Each violation is counted in VIOLATIONS and leaves the slice in its slot.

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
window. It is 128 after reset and CLEAR.

With AUTO set, at the end of each window, if no walk is running, both mode
counts are at least MODE_MIN and the top mode lies above the base mode, the
levels in use become L = B + floor(A x FL / 256) and H = B + floor(A x FH / 256),
where B is the base mode, A the top mode minus B, and FL and FH the fractions
of FRACTIONS. Otherwise the levels in use are those of LEVELS.

4.6 Registers
-------------

The slice register block decodes the ``cfg`` bus, holds the registers of the
Saltarello-TRG Interface, section 6.3, and keeps the counters. A bin read is
passed to its histogram, which answers in the read slot described in
section 4.5.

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
at t (a_c is 1).

In the A-then-B mode (TRG_CTRL.MODE = 1) a violation matches A when its
channel is TRG_A_SEL's channel and its class and kind are enabled in
TRG_A_SEL, and likewise for B. Violations are taken in order, and a violation
that matches both is taken as B first and then as A. A B violation at time t
fires when an A condition is pending from an A violation at t_A with
t - t_A < 8W, where W is TRG_AB_WIN in samples. Every B violation ends the
pending A condition, whether or not the trigger is accepted, and every A
violation starts a new one.

A trigger is accepted when TRG_CTRL.ENABLE is 1, ``trg_arm`` is high,
``trg_holdoff`` is low and no trigger was accepted in the last TRG_HOLDOFF
cycles. Where several violations fire in one cycle, the earliest is recorded.
At most one record is made per cycle.

5.2 Timestamp and record buffer
-------------------------------

The 48-bit timestamp counts sample clock cycles as defined for STAMP in the
Saltarello-TRG Interface, section 5. Each accepted trigger is driven on
``trg_rec_*`` and stored in the record buffer, two ``fakeram_256x64`` banks
selected by the lowest bit of the record index.

5.3 Register front end
----------------------

The register front end captures each request in the register domain and
passes it to the sample domain by a level handshake through two-flop
synchronizers, with address and data held stable across the crossing. The
sample side executes the access on the top-level registers or on the ``cfg``
bus of the addressed slice, and returns the acknowledge the same way.

6 Pipeline and latency
======================

The sample bus to trigger record latency is 13 cycles, against a limit of 15.

.. table:: Pipeline stages

   ===== ===== ======================================================
   Stage Level Work
   ===== ===== ======================================================
   1     top   ingress register
   2     slice boundary input register
   3     slice level comparison and crossing flags
   4     slice interpolation, first quotient bit
   5     slice interpolation, last two bits and crossing position
   6     slice pairing, carry and edge time
   7     slice compaction into slots and run length
   8     slice class and window check
   9     slice list of violations, boundary output register
   10    top   channel event register beside the trigger
   11    top   A and B conditions, channel activity, ordering by position
   12    top   trigger decision (arm, holdoff, Boolean or A-then-B)
   13    top   record output register driving ``trg_rec_*``
   ===== ===== ======================================================
