..
   ============================================================================
   s3_slice_gds.rst : slice from placement to GDS and sign-off
   ============================================================================

==========================================
Run S3: Slice to GDS and Sign-off
==========================================

The slice went from placement through scan stitching (4 chains of 755 to 756
flops on ``clk_smp``), clock tree, repair, global route, fill, detailed route
and GDS (``make slice-final``), then through a whole sign-off run
(``signoff run signoff/trg_slice.toml --record``, 04:31 to 04:46 UTC).

.. table:: Stages

   ================================ ============== ============ =====================================
   Stage                            Setup WNS, ps  Hold WNS, ps Note
   ================================ ============== ============ =====================================
   Clock tree, before repair        -153.7         -54.1
   Clock tree, after repair         +9.0           +13.1        1,883 hold buffers, 212 s
   Global route, before repair      -10.4          +13.1        no overflow (M2 51%, M3 47%)
   Global route, after repair       +26.5          +15.0        335 s
   Detailed route                   n/a            n/a          0 violations after 7 passes, 61 min
   Sign-off, extracted              +62.3 (SS)     +11.5 (FF)   TT +282.8 setup, +18.6 hold
   ================================ ============== ============ =====================================

The whole run passed 24 checks, among them slack in both modes at every
corner (shift-mode hold at FF included), clocks (skew 54.6 ps, latency 257 ps
at SS, clock slew 36.6 ps at TT), equiv, rtl, gatesim, crossings, routing,
drc and lvs. It failed four::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 128 of 31768 loaded nets have no or partial parasitics (unrouted or open?): cfg_rdata[0], ...
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 89 pins over; worst u_regs._3067_/B2 0.1918 ns (at most 0.16)
   ERROR power        the parasitics do not fit the layout (pin cfg_rdata[2]:22 not found)
   ERROR ir           the parasitics do not fit the layout (pin cfg_rdata[2]:22 not found)

The 128 nets were the output port nets. Their driving registers were named
after the ports (``cfg_rdata\[0\]``), and the escaped register names clashed
with the port nets (``cfg_rdata[0]``) in the extracted parasitics.
``flow/final.tcl`` now renames those port nets, and a second run of the four
checks on the same routing (``--only parasitics,power,ir,electrical,slack``)
passed parasitics and power (22.38 mW) and measured the drop::

   fail drop/VDD: 0.763 % (at most 0.5), 5.34 mV at clkbuf_u_histogram.u_top.u_ram.u_macro
   fail drop/VSS: 0.77686 % (at most 0.5), 5.44 mV at u_histogram.u_top.u_ram.u_macro

The drop peaks at the east histogram macro, whose M4 supply rails are fed
only through the M5 straps. Denser M5 straps or added M6 straps over the
macros are the planned fix. The slew misses come from extracted wiring that
loads more than the global router's estimate, and a slew repair on the routed
database is the planned fix. Both need a new route and were not run.

The project's clock-slew check (``make own-clock-slew-slice``) read 97.5 ps at
``clkbuf_0_clk_smp/A`` at SS against 80 ps, where the constraints' BUFx2 port
driver feeds two BUFx12f inputs at the root. TT (71.0 ps) and FF (58.6 ps)
pass.

For the later ECO, the first routed run has 342 data nets over 120 ps at SS
and no hold endpoint under +5 ps at FF, against an allowance of 948 cells (3%
of 31,610).
