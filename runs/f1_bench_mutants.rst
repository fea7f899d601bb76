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

The other two remain. For ``trg_sequence.sv:146`` a SAT proof in Yosys (in a
scratch folder, not kept in the repository) showed that, with a channel's
valid slots in time order as the interface requires, removing every
``ended`` term leaves the earliest fire unchanged, and the same proof fails
without the ordering premise. For the clock-gate mutant, a monitor in a
scratch copy of the bench counted no read-data capture with the slice's
acknowledge low in any of the 12 runs.
