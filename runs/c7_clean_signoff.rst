..
   ============================================================================
   c7_clean_signoff.rst : make signoff from a clean checkout of d638e60
   ============================================================================

==========================================
Run C7: Clean Sign-off of d638e60
==========================================

Run C7 is one ``make signoff NUM_THREADS=8`` from a clean clone of commit
d638e60 under an empty HOME. Its top carries the tap cells beside the
centre channel's repeater slot, the clock repeaters that move across a
blocked path, and the route stage's gate balance kept off the ingress and
event trees.

The slice signed off. The top's detailed route was killed by the kernel
(signal 9) after 1,495 s, at 80% of its first optimization pass, while three
trial sessions of 12 to 14 GB each and a sign-off run shared the machine's
48 GB. The top therefore reached no GDS, and its sign-off and own checks
did not run. The target ended after 9,030 s with these status lines.

.. code-block:: text

   trg_slice sign-off PASS: SIGNOFF PASS trg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   build FAIL: a level did not reach its GDS
   saltarello_trg sign-off FAIL: not run, no GDS
   own checks FAIL
   make signoff: wall time 9030 s at NUM_THREADS=8

The stop is the run's environment and not its flow. The top of run T13 ran
the same scripts but for the final stage's report, on run C6's slice views,
and reached its sign-off (``runs/t13_top_closure.rst``). The run was not
resumed, since a second invocation would not have finished inside the
session.

1 Slice
=======

The slice rebuilt at d638e60 equals that of run C6 in every figure below, so
the parameterized slice constraints of commit 9b1c19a left the layout as it
was. The sign-off figures are the command's, and the rest are the own
checks'.

.. table:: Slice of C7

   ====================================== ==============================
   Figure                                 C7
   ====================================== ==============================
   Sign-off                               PASS, 28 checks, DRC included
   Setup at SS                            +31.5 ps
   Hold at FF                             +11.9 ps
   Power                                  22.4 mW
   Cell area                              4,081.7 um2
   Die area                               8,823.2 um2
   Clock slew, own check                  64.5 ps at SS, 45.8 ps at FF
   Scan shift, capture and shift          PASS
   X-propagation                          PASS
   Hold buffers                           1,786, 3.19% of cell area
   Hold endpoints under +5 ps, FF or SS   0
   Data nets over 120 ps at SS            7, against 959 cells of ECO allowance
   ====================================== ==============================

The slice's own targets passed, among them the hold-buffer share with room
for the ECO (3.19%, limit 8%). The top's own checks failed for want of its
final files (``no file build/saltarello_trg/6_final.v``), as they should.

2 Not run
=========

The top's sign-off, flat timing, clock slew, scan shift, clock reference and
targets did not run. The wall time covers the slice to sign-off and the top
to its detailed route only.
