..
   ============================================================================
   f1_bench_mutants.rst : bench, coverage and mutants at both levels
   ============================================================================

==========================================
Run F1: Bench, Coverage and Mutants
==========================================

The top-level bench has 12 runs and tests the slice where it stands
(``dut.u_slice0``). ``signoff run ... --only lock,design,bench,mutants`` at both
levels passes, and the whole slice run of S3 passed coverage and gatesim too.

.. table:: Function figures

   =============================== ================== ==================
   Figure                          saltarello_trg     trg_slice
   =============================== ================== ==================
   Bench runs passed               12 of 12           12 of 12
   FIGURE edges_per_cycle          8.000              8.000
   FIGURE latency_cycles           13                 13
   Lines covered, %                99.7               99.5
   Branches covered, %             99.2               99.0
   Mutants caught, all             27 of 30           30 of 30
   Mutants caught, control         20 of 20           20 of 20
   =============================== ================== ==================

The first mutant runs left eleven survivors over both levels. Directed cases
were added for the eight that can be seen at the ports: a B in the cycle
after an A and B pair, eight B violations long after the last A, Boolean
activity carried from slots 4 to 7 on each side of the window end, an
isolated update just before an aging walk, modes 40 and 100 for the AUTO
eligibility test, exact lane-search counts from the stated LFSR, and exact
counts after a reset in traffic. Three survivors at the top remain, none of
them visible at the ports:

* ``trg_sequence.sv:146`` removes the in-cycle end of a pending A. It only adds
  a later fire from the same A in the same cycle, and the record takes the
  earliest.
* ``clock_gate.sv`` with SE inverted on a slice's read-data gate keeps the gate
  open. The bridge samples ``cfg_rdata`` while the slice's acknowledge is still
  high, when both versions hold the same value.
* ``reset_sync.sv:13`` leaves the first stage of one reset synchronizer
  without reset. It moves the register side's release one ``clk_reg`` edge
  earlier after a second sample reset. This survivor was later caught (see
  below).

After run T5 a held read through a sample reset was added to the ``resets``
case: a ``STAMP_LO`` read raised during a sample reset must be taken at the
fourth ``clk_reg`` edge after ``rst_smp_n`` rises, with the same sample-edge
count as a read on an idle port. The ``reset_sync.sv`` mutant fails it
(``BENCH FAIL held read: STAMP 12, 0 edges after register edge 4, not 5 to
5``), and the top's mutants check on the T5 draw then caught 28 of 30.

The other two remain, and no bench can catch them. Each changes only signals
inside the top, and under the interface's rules no port shows the change. The
mutants check simulates the flattened design, whose nets carry no names, so a
bench that refers to an internal signal does not build there. The design's own
bench may not reach inside the design in any case.

* The drawn ``trg_sequence.sv:146`` cell is the OR that ends the pending A of
  slot 0 at the B violations of slots 0 to 2, and it feeds only the fire of B
  slot 4. A SAT proof in Yosys (in a scratch folder, not kept in the
  repository) showed that, with a channel's valid slots in time order as the
  interface requires, removing every ``ended`` term leaves the earliest fire
  unchanged. The same proof fails without the ordering premise.
* With the clock-gate mutant, slice 2's read-data register takes the register
  block's read data in every cycle, and that data is 0 whenever the block's
  acknowledge is low. The Saltarello-TRG Specification, section 4.6, has the
  register hold the last captured value after ``cfg_ack`` falls. The bridge
  takes a slice's read data only in the first cycle of its registered
  acknowledge, while the slice still holds ``cfg_ack`` high, and both versions
  then hold the same value. A monitor in a scratch copy of the bench counted
  no read-data capture with the slice's acknowledge low in any of the 12 runs.

Two internal checks that follow from the specification were then run as a
probe bench that wraps the design's bench, in a scratch folder. The first
requires that a slice's ``cfg_rdata`` change only in a cycle in which its
``cfg_ack`` is high, reset cycles aside (Specification, section 4.6). The
second requires that a B violation of the A-then-B mode fire only when an A
violation comes after every earlier B violation of its cycle, since every B
ends the pending A condition (Specification, section 5.1). Both hold in all 12
runs on the RTL. A scratch copy of the RTL with every slice's read-data gate
open fails the first in every run. A copy with every ``ended`` term removed
fails the second in the trigger run and in both random runs, first at B slot
1. The drawn cell needs an A in slot 0 and a B in slot 4 within its window,
with a B of slots 0 to 2 between them and none in slot 3, and no cycle of the
12 runs has that pattern. Given as an ``[[extra_bench]]``, the probe bench
stopped the mutants check with ``the bench does not build: ... Can't find
definition of 'u_slice0'``, so it is not part of the sign-off configuration.

``signoff run signoff/saltarello_trg.toml --only mutants`` on this revision
caught 28 of 30 mutants over all modules and 20 of 20 in control logic, on the
same draw as before. The survivors are mutants 0 and 13, the two above. The
bar is 26 of 30.
