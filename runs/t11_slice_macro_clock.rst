..
   ============================================================================
   t11_slice_macro_clock.rst : the slice's macro clock buffers
   ============================================================================

==========================================
Run T11: Slice Macro Clock Buffers
==========================================

Each of the slice's two histogram register files takes its read and write
clocks (``rclk``, ``wclk``, 25 fF each) from a buffer of its own, which the
tree stage placed beside the pins as a copy of the nearest leaf buffer, a
BUFx8. After routing, run C3's own clock-slew check read 91.0 and 89.6 ps at
SS on those two buffers' loads against 80 ps (S4: 88.9 ps), and nothing else
in the slice came near.

The tree stage now makes that buffer a BUFx12f, the tree's root buffer. T11
ran the slice's tree and global-route stages on 2 threads from run C4's
scan-stitched placement. The macro pins' figures are from a scratch script
with placement parasitics; slack is each stage's own final report.

The following table sets T11 against C4 at the same stages.

.. table:: Slice at the tree and global route, T11 against C4

   ========================================== =============== ===============
   Figure                                     C4              T11
   ========================================== =============== ===============
   Macro clock pin slew, tree stage (SS)      68.3 to 70.3 ps 49.5 to 52.0 ps
   Macro clock pin arrival, tree stage        233.8 to 235.0  218.4 to 219.9
   Setup after the tree stage                 +10.0 ps        +6.3 ps
   Hold after the tree stage                  +13.6 ps        +13.7 ps
   Setup after global route                   +10.2 ps        +6.5 ps
   Hold after global route                    +15.0 ps        +15.0 ps
   Global route overflow                      0               0
   ========================================== =============== ===============

The pins' slew falls by 19 ps on the estimate, which would bring the routed
figure to about 66 ps if it falls in proportion (an estimate). The macros
are clocked 15 ps earlier, and setup after global route is 3.7 ps lower.
T11 was not detail-routed, and its extracted slew, slack and sign-off come
with the next ``make signoff``.
