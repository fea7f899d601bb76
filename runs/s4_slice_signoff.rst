..
   ============================================================================
   s4_slice_signoff.rst : second slice route, signed off
   ============================================================================

==========================================
Run S4: Slice Signed Off
==========================================

Run S3 left three misses on the slice: data slew (89 pins, worst 191.8 ps
against 160 ps), static drop (0.763% VDD, 0.777% VSS against 0.5%) and the
project's clock-slew check (97.5 ps at the root against 80 ps). Run S4 took
one fix for each, from the floorplan on (``make slice-final slice-views
NUM_THREADS=8``, 06:13 to 07:35 UTC), then a whole sign-off run
(``signoff run signoff/trg_slice.toml --record -j 4``).

* Drop. The rows that end at a macro's halo ran up to 4.9 um from their last
  via stack, and the east register file took its current through a single M5
  strap. ``flow/slice_pdn.tcl`` now places the M5 straps at 2.7 um, half the
  M6 pitch.
* Data slew. Extraction read the worst slew 20% above the global route's
  estimate, so ``flow/global_route.tcl`` repairs slew with a 25% margin.
* Clock root. The tree builder hung its BUFx12f root and a BUFx12f delay
  buffer on the port. ``flow/clock_tree.tcl`` now puts a BUFx4 at the port
  after the tree is built, which also brings the slice's clock pin
  capacitance from 13.7 fF to 0.67 fF in the views.

.. table:: Stages of run S4

   ================================ ============== ============ =====================================
   Stage                            Setup WNS, ps  Hold WNS, ps Note
   ================================ ============== ============ =====================================
   Clock tree, after repair         +7.9           +13.5        155 s
   Global route, after repair       +5.8           +15.0        339 slew buffers, 443 s
   Detailed route                   n/a            n/a          0 violations, 63 min
   Sign-off, extracted              +32.9 (SS)     +11.6 (FF)   TT +271.1 setup, +16.6 hold
   ================================ ============== ============ =====================================

The first sign-off run failed only electrical and ir, each because the
pending list still held its row ("nothing fails under the pending row ...
remove the row"). With the rows removed, the second run passed::

   SIGNOFF PASS trg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Slice figures before and after

   ============================== ================= =================
   Figure                         S3                S4
   ============================== ================= =================
   Setup WNS, SS                  +62.3 ps          +32.9 ps
   Hold WNS, FF                   +11.5 ps          +11.6 ps
   Data slew over 160 ps, SS      89 pins           0
   Static drop, VDD / VSS         0.763% / 0.777%   0.40% / 0.41%
   Mean clock arrival, SS         257 ps            264 ps
   Clock skew (sign-off)          54.6 ps           55.1 ps
   Placed cells                   31,610            31,869
   Utilization                    52.1%             55.7%
   Power                          22.38 mW          22.40 mW
   Lines / branches covered       n/a               99.1% / 99.0%
   ============================== ================= =================

The mean clock arrival is 264 ps at SS, 196 ps at TT and 158 ps at FF.

The project's clock-slew check (``make own-clock-slew-slice``) now passes the
root (65.9 ps at ``clkbuf_0_clk_smp/A``) but fails at SS on the two BUFx8
buffers that drive the histogram macros' clock pins::

   clkbuf_u_histogram.u_base.u_ram.u_macro/Y   BUFx8_ASAP7_75t_L   88.9
   clkbuf_u_histogram.u_top.u_ram.u_macro/Y    BUFx8_ASAP7_75t_L   88.1
   clock_slew: FAIL, 2 pins over 80 ps, worst 88.9 ps

The macro pins behind them read 67 to 68 ps. The flow copies the nearest
leaf buffer's cell for these buffers. A BUFx12f there needs a new clock tree
and route of the slice, and therefore of the top, so it was not run; it stays
in the pending list. TT (60.2 ps) and FF (48.4 ps) pass.

For the ECO, an STA run on the flow's final netlist and SPEF counts 263
pins on 47 data nets between 120 ps and 160 ps at SS, and no hold endpoint
under +5 ps at FF, against an allowance of 956 cells (3% of 31,869). The sum
is well inside half of the allowance, so the base repair margins stand.
