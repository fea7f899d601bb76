..
   ============================================================================
   interface.rst : ports, registers and formats of Saltarello-TRG
   ============================================================================

=====================================
Saltarello-TRG Interface
=====================================

1 Overview
==========

Saltarello-TRG takes four channels of 16 eight-bit samples per sample clock
cycle, finds every edge, measures its transition time between a low and a high
reference level to 1/8 sample, and produces a 64-bit trigger record when an
edge violates its class window on one channel or on a combination of channels.
Software configures the block and reads records over a four-phase register
port in its own clock domain.

This document gives everything that is visible at the ports and registers. The
function behind it is described in the Saltarello-TRG Specification.

2 Top-level ports
=================

The top level ``saltarello_trg`` has the ports below. All budgets are measured
from the mean clock arrival at the block's registers.

.. table:: Top-level ports

   ================= ===== ===== ===== =========== ===================================
   Port              Dir   Width Edge  Clock       Function
   ================= ===== ===== ===== =========== ===================================
   ``clk_smp``       in    1     south             sample clock, 0.941 ns
   ``rst_smp_n``     in    1     south async       sample domain reset, active low
   ``smp_valid``     in    4     south ``clk_smp`` bit c: channel c carries samples
   ``smp_data``      in    512   south ``clk_smp`` 4 x 16 samples, unsigned
   ``trg_arm``       in    1     north ``clk_smp`` triggers accepted while high
   ``trg_holdoff``   in    1     north ``clk_smp`` triggers refused while high
   ``trg_rec_valid`` out   1     north ``clk_smp`` one cycle per accepted trigger
   ``trg_rec_data``  out   64    north ``clk_smp`` trigger record (section 5)
   ``clk_reg``       in    1     east              register clock, 5.0 ns
   ``rst_reg_n``     in    1     east  async       register domain reset, active low
   ``reg_req``       in    1     east  ``clk_reg`` request, held until ``reg_ack``
   ``reg_we``        in    1     east  ``clk_reg`` 1 write, 0 read
   ``reg_addr``      in    16    east  ``clk_reg`` byte address, bits 1:0 ignored
   ``reg_wdata``     in    32    east  ``clk_reg`` write data
   ``reg_ack``       out   1     east  ``clk_reg`` access done
   ``reg_rdata``     out   32    east  ``clk_reg`` read data, valid with ``reg_ack``
   ``scan_en``       in    1     west              scan shift enable
   ``scan_in``       in    20    west              scan chain inputs
   ``scan_out``      out   20    west              scan chain outputs
   ================= ===== ===== ===== =========== ===================================

Channel c occupies ``smp_data[128c+127:128c]``. Lane l of channel c is
``smp_data[128c+8l+7:128c+8l]``, and lane 0 is the oldest sample of the cycle.
Scan chains 4c to 4c+3 run through slice c, and chains 16 to 19 through the
top level's own registers. ``scan_en`` must be 0 in functional operation.

2.1 Register port handshake
---------------------------

The register port is a four-phase handshake in the ``clk_reg`` domain.

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds all four until ``reg_ack`` is high.
2. The block raises ``reg_ack`` once the access is done. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master can start the next request in the
   cycle after it sees ``reg_ack`` low.

Accesses are executed one at a time, in the order of the requests. An address
that no register decodes reads as 0 and ignores writes, and is acknowledged
as usual.

2.2 Resets
----------

Each domain has its own asynchronous active-low reset. The minimum lengths are
derived in the Saltarello-TRG Specification, section 3.

.. table:: Reset behaviour

   ============= =========== ==================================================
   Reset         Min. length What it does
   ============= =========== ==================================================
   ``rst_smp_n`` 20 ns       clears the sample domain: slices, histograms
                             (by a zeroing walk), trigger, timestamp, record
                             buffer and the sample side of the register
                             crossing
   ``rst_reg_n`` 20 ns       clears the register side of the register
                             crossing
   ============= =========== ==================================================

While either domain is in reset, no register access is started. ``reg_ack`` is
low throughout a register domain reset. During a sample domain reset it rises
only at the first or second ``clk_reg`` edge after assertion, for an access
that the sample side had completed before the reset, and then returns that
access's read data. A ``reg_ack`` that is already high when the sample domain
alone is reset stays high until ``reg_req`` falls. A request that the sample
side has already started when the register domain is reset is completed, and
its acknowledge is discarded. A request pending when the sample domain alone
is reset is executed after the sample reset ends. The ingress row accepts no
samples while any part of the sample domain is in reset, and the record output
stays low.

2.3 Scan enable
---------------

``scan_en`` changes only between shift and capture, while both clocks run at
the 10 ns shift period. It may change no earlier than the rising edge that
ends the previous phase, and it must be stable at the port at least 9.41 ns
(ten sample periods) before the next rising edge of either clock. The layout
times its paths to the scan flops and the clock gates against exactly this
separation, and the scan shift simulation changes ``scan_en`` at it.

.. table:: Scan enable timing at the top-level port

   =========================================== ========== ==================
   Requirement                                 Value      Reference
   =========================================== ========== ==================
   change after the rising edge, at least      0 ns       clock edge at the
                                                          mean register
                                                          arrival
   stable before the next rising edge          9.41 ns    same
   clock period while ``scan_en`` changes      10 ns      both clocks
   =========================================== ========== ==================

The slice's own constraints take its ``scan_en`` port at the slice's input
budget of 456 ps after the edge, with the same ten cycles to the next edge.

2.4 Clock reference
-------------------

Every port budget of the block counts from the mean clock arrival at its
registers. The Saltarello-TRG Integration Notes, section 4, give that
arrival for each clock and corner of the delivered layout, with the
budgets.

3 Timing at the sample bus
==========================

Samples are on ``smp_data`` in sample bus cycle n. A trigger caused by a
crossing whose later sample is in cycle n gives ``trg_rec_valid`` high in
cycle n + 13, which is the fixed latency of the block. The latency is the same
for every channel, position and trigger mode.

``trg_arm`` and ``trg_holdoff`` are registered at the port and qualify the
trigger decision one cycle later. A violation from sample bus cycle n can only
be accepted if, in cycle n + 11 at the ports, ``trg_arm`` is high and
``trg_holdoff`` is low.

4 Events and positions
======================

A crossing of a reference level between sample l-1 and sample l of a cycle,
at e eighths of a sample after sample l-1, has the position p = 8l + e
(0 to 127). Its time, in eighths of a sample from the start of sample bus
cycle n, is 128n + p - 8. Lane 0 crossings therefore lie after lane 15 of the
previous cycle.

Edge times, run lengths and window limits are in eighths of a sample, 16 bits
wide, and saturate at 65,535.

An edge belongs to one of eight classes. The class is 4d + r, where d is the
direction (0 rising, 1 falling) and r is the run-length bin (0 to 3) given by
the limits ``RUN_LIMIT_1``, ``RUN_LIMIT_2`` and ``RUN_LIMIT_3``. The bin r is
3 when the run length reaches ``RUN_LIMIT_3`` (run length >= limit), else 2
when it reaches ``RUN_LIMIT_2``, else 1 when it reaches ``RUN_LIMIT_1``, and
0 otherwise. The limits take two registers, and edges checked between the two
writes of a change see the old third limit with the new first two.

5 Trigger record
================

A trigger record has 64 bits, as the table below gives.

.. table:: Trigger record

   ======= ========== ===========================================================
   Bits    Field      Meaning
   ======= ========== ===========================================================
   47:0    STAMP      sample bus cycle number n of the triggering crossing
   54:48   POSITION   crossing position p of the triggering edge's close
   56:55   CHANNEL    channel of the triggering edge
   59:57   CLASS      class of the triggering edge
   60      SLOW       1 too slow (above the maximum), 0 too fast (below the
                      minimum)
   61      MODE       trigger mode that fired (0 Boolean, 1 A-then-B)
   63:62   reserved   0
   ======= ========== ===========================================================

STAMP counts sample clock cycles. Cycle 0 is the first cycle in which the
ingress row accepts samples after the sample reset ends, and STAMP wraps after
2^48 cycles (73 hours). The triggering crossing lies at
128 x STAMP + POSITION - 8 eighths of a sample from the start of cycle 0.

6 Register map
==============

6.1 Address space
-----------------

Registers are 32 bits wide. Bits 15:12 of ``reg_addr`` select the block that
decodes the access.

.. table:: Address space

   ================= ==================================================
   Byte address      Block
   ================= ==================================================
   0x0000 - 0x0FFF   top-level registers (section 6.2)
   0x1000 - 0x1FFF   slice 0 (section 6.3)
   0x2000 - 0x2FFF   slice 1
   0x3000 - 0x3FFF   slice 2
   0x4000 - 0x4FFF   slice 3
   0x5000 - 0xFFFF   not decoded
   ================= ==================================================

Access types are RW (read and write), RO (read only, writes ignored), RC (read
only, a write of any value clears it) and W1 (write 1 to start an action,
reads 0). Bits not listed read as 0 and ignore writes. Counters saturate at
their largest value. A write that clears a counter in the same cycle as an
event leaves the counter at 0, and that event is not counted.

6.2 Top-level registers
-----------------------

The top level has the registers below.

.. table:: Top-level registers

   ======= ============ ==== =========== =========================================
   Address Name         Type Reset       Fields
   ======= ============ ==== =========== =========================================
   0x000   ID           RO   0x5452_4731 block identifier
   0x004   TRG_CTRL     RW   0x0000_0000 [0] ENABLE, [1] MODE (0 Boolean,
                                         1 A-then-B)
   0x008   TRG_TABLE    RW   0x0000_0000 [15:0] Boolean truth table
   0x00C   TRG_ACTIVE   RW   0x0000_0040 [15:0] activity window, samples
                                         (values below 16 act as 16)
   0x010   TRG_A_SEL    RW   0x0000_0000 [1:0] channel, [9:2] class mask,
                                         [10] too fast, [11] too slow
   0x014   TRG_B_SEL    RW   0x0000_0000 same fields as TRG_A_SEL
   0x018   TRG_AB_WIN   RW   0x0000_0100 [15:0] A-then-B window, samples
   0x01C   TRG_HOLDOFF  RW   0x0000_0000 [15:0] cycles refused after a trigger
   0x020   STAMP_LO     RO   0           STAMP[31:0]; a read captures STAMP[47:32]
   0x024   STAMP_HI     RO   0           [15:0] STAMP[47:32] as captured by the
                                         last STAMP_LO read
   0x028   REC_COUNT    RO   0           [9:0] records held (0 to 512)
   0x02C   REC_LOST     RC   0           records lost to a full buffer
   0x030   REC_LO       RO   0           record bits 31:0 (section 6.4)
   0x034   REC_HI       RO   0           record bits 63:32 (section 6.4)
   0x038   TRG_COUNT    RC   0           triggers accepted
   ======= ============ ==== =========== =========================================

6.3 Slice registers
-------------------

Each slice has the registers below, at the offset given from its base
address.

.. table:: Slice registers

   ============ ============== ==== =========== =====================================
   Offset       Name           Type Reset       Fields
   ============ ============== ==== =========== =====================================
   0x000        CTRL           RW   0x0000_0000 [0] AUTO (reference levels from the
                                                histograms)
   0x004        CLEAR          W1   0           [0] clears both histograms
   0x008        LEVELS         RW   0x0000_C040 [7:0] manual low level,
                                                [15:8] manual high level
   0x00C        FRACTIONS      RW   0x0000_CC33 [7:0] low fraction, [15:8] high
                                                fraction, in 1/256 of the amplitude
   0x010        MODE_MIN       RW   0x0000_0100 [31:0] mode count needed for AUTO
   0x014        AGING          RW   0x8000_0000 [31:0] aging threshold
   0x018        RUN_LIMITS_A   RW   0x0028_0018 [15:0] RUN_LIMIT_1,
                                                [31:16] RUN_LIMIT_2
   0x01C        RUN_LIMITS_B   RW   0x0000_0048 [15:0] RUN_LIMIT_3
   0x020 +4k    WINDOW_k       RW   0xFFFF_0000 [15:0] minimum, [31:16] maximum
                                                edge time of class k (k = 0 to 7)
   0x040        STATUS         RO   0x0000_C040 [7:0] low level in use, [15:8] high
                                                level in use, [16] AUTO in use,
                                                [17] walk in progress
   0x044        MODES          RO   0x0080_0000 [7:0] base mode, [15:8] top mode,
                                                [23:16] mid level
   0x048        BASE_COUNT     RO   0           count of the base mode bin
   0x04C        TOP_COUNT      RO   0           count of the top mode bin
   0x050        EDGES          RC   0           edges measured
   0x054        DROPPED        RC   0           edges dropped, all slots taken
   0x058        VIOLATIONS     RC   0           edges outside their window
   0x800 +4b    TOP_BIN_b      RO   0           count of top histogram bin b
   0xC00 +4b    BASE_BIN_b     RO   0           count of base histogram bin b
   ============ ============== ==== =========== =====================================

STATUS and MODES show reset values that are reached once the zeroing walk
after reset has ended. The walk flag (STATUS[17]) is 1 during the walk.

6.4 Record buffer
-----------------

The record buffer holds 512 records in arrival order. A record is read as two
words:

1. A read of REC_LO returns bits 31:0 of the oldest record and captures its
   bits 63:32.
2. A read of REC_HI returns the captured bits 63:32 and removes the record.

A read of REC_LO with the buffer empty returns 0, captures 0, and removes
nothing at the next REC_HI read. A read of REC_HI without a REC_LO read of a
record since the last REC_HI read returns the captured word again and removes
nothing. REC_COUNT includes a record whose low word has been read until its
high word is read.

7 Slice ports
=============

The slice ``trg_slice`` has the ports below. Every input and output is
registered at the slice boundary. ``EDGE_SLOTS`` is set in the package
``trg_pkg`` (8).

.. table:: Slice ports

   ============== ===== ================ ===================================================
   Port           Dir   Width            Function
   ============== ===== ================ ===================================================
   ``clk_smp``    in    1                sample clock
   ``rst_smp``    in    1                synchronous reset, active high
   ``smp_valid``  in    1                the cycle carries samples
   ``smp_data``   in    128              16 samples, lane l in bits 8l+7:8l
   ``cfg_req``    in    1                register request, held until ``cfg_ack``
   ``cfg_we``     in    1                1 write, 0 read
   ``cfg_addr``   in    10               word address (byte offset bits 11:2)
   ``cfg_wdata``  in    32               write data
   ``cfg_ack``    out   1                access done
   ``cfg_rdata``  out   32               read data, valid while ``cfg_ack`` is high
   ``evt_valid``  out   EDGE_SLOTS       slot s holds a violation
   ``evt_pos``    out   7 x EDGE_SLOTS   slot s position in bits 7s+6:7s
   ``evt_class``  out   3 x EDGE_SLOTS   slot s class in bits 3s+2:3s
   ``evt_slow``   out   EDGE_SLOTS       slot s too slow (1) or too fast (0)
   ``scan_en``    in    1                scan shift enable
   ``scan_in``    in    4                scan chain inputs
   ``scan_out``   out   4                scan chain outputs
   ============== ===== ================ ===================================================

The ``cfg`` bus uses the same four-phase handshake as the register port, in
the sample domain. The slots of one cycle hold the cycle's edges in time
order, slot 0 first, so a valid slot has a larger position than every valid
slot below it. ``evt_valid`` marks the slots whose edge is a violation, and
other slots of the cycle are not valid.

8 Collisions and ordering
=========================

The table below gives the outcome wherever two requests meet on one address
or resource.

.. table:: Outcomes of collisions

   ================================ ==================================================
   Case                             Outcome
   ================================ ==================================================
   Bin read against updates         The read takes the histogram's read port for one
                                    cycle, and that histogram does not count the
                                    sample of that cycle. The read returns the count
                                    after every update of the earlier cycles.
   Bin read during a walk           The read waits until the walk ends and returns
                                    the count after the walk.
   Clear against updates            Write-backs in flight are cancelled, updates stop,
                                    and the zeroing walk writes every bin to 0 in 128
                                    cycles. Updates resume after the walk.
   Clear during an aging walk       The aging walk is abandoned and the zeroing walk
                                    starts.
   Aging walk against updates       Updates stop while every bin and both mode counts
                                    are halved (rounded down). Samples of those
                                    cycles are not counted.
   Record write against a read      A read that meets a write in the same bank waits
   in one bank                      one cycle.
   Full buffer                      With 512 records held, a new record is not stored,
                                    REC_LOST counts it, and ``trg_rec_*`` still
                                    carries it.
   Two-word record read             See section 6.4. A record written between the two
                                    reads does not change the captured high word.
   Window write                     Minimum and maximum change together, and apply to
                                    every edge checked after the write is
                                    acknowledged.
   LEVELS write                     Both levels change together. With AUTO off, the
                                    new levels are in use once the write is
                                    acknowledged.
   Arm and holdoff against a        See section 3. A trigger refused by ``trg_arm``,
   trigger                          ``trg_holdoff`` or TRG_HOLDOFF still ends the A
                                    condition in A-then-B mode.
   STAMP read                       STAMP_LO and the captured STAMP_HI come from the
                                    same cycle.
   Counter clear against an event   The counter is 0 after the write, and the event of
                                    that cycle is lost.
   ================================ ==================================================
