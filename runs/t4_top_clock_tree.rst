..
   ============================================================================
   t4_top_clock_tree.rst : top clock tree rebuilt on the S4 views
   ============================================================================

==========================================
Run T4: Top Clock Tree on the S4 Views
==========================================

Run T2's tree clocked the top's registers from 296 to 723 ps. The tree
builder had put the four slices and the twelve clock gates on one macro
tree and delayed only the ungated register tree to the slices' insertion,
and its own latency balance added hundreds of delay buffers: a trial on the
T2 placement read 967 delay buffers and the ungated registers at 750 ps.
``flow/top_cts.tcl`` now builds the tree in these steps:

#. The slices' and the record macros' clock pins are taken off the net, and
   the tree is built with ``-no_insertion_delay`` (clusters of 16 within
   25 um, ``-balance_levels``).
#. A BUFx8 is put at each clock port after the tree. One put there before
   the tree made the builder stop at it and leave the sample clock unbuilt.
#. Each clock gate moves up the tree to the lowest net that clocks it early
   enough, and delay buffers at its clock input bring its registers to the
   mean of the ungated ones.
#. The slices are fed from the port buffer through one BUFx12f at the port
   and one under each pair of slices, and delay buffers at the root bring
   the top's registers to the slices' pin arrival plus the slice's insertion
   from its slow view (287.8 ps in the S4 views).
#. Every buffer and net of the clock network is set dont_touch, since timing
   repair had removed the root's delay buffer, resized tree buffers and once
   cloned a leaf buffer onto a data net.

The trials ran on the T2 placement (views of run S3) in a scratch folder,
and the run on the S4 views went from the floorplan through the clock tree
with ``make top-final NUM_THREADS=8`` (07:37 to 07:47 UTC, and again to 09:47
after the script's last edit).

.. table:: Clock arrivals at SS after the tree (placement parasitics)

   ================================ ======================= =====================
   Group                            Before the balance      After the balance
   ================================ ======================= =====================
   Ungated ``clk_smp`` registers    283.6 ps (1,939)        see below
   Gated ``clk_smp`` groups         104 to 191 ps late      -18 to +33 ps
   ``clk_reg`` gated groups         78 ps late              39 to 41 ps late
   Slices (pin plus insertion)      416.1 ps                416.1 ps
   Top registers, mean              339.7 ps                419.9 ps
   ================================ ======================= =====================

The ``clk_reg`` gates could climb no further than the port buffer's net. On
the T2 placement the ungated registers spread from 319 to 434 ps between the
5th and 95th percentiles, most of it in the leaf nets.

.. table:: Stages of run T4

   ================================ ============== ============ =====================================
   Stage                            Setup WNS, ps  Hold WNS, ps Note
   ================================ ============== ============ =====================================
   Clock tree, after repair         -24.7          +0.8         scan enable paths; 3,915 hold buffers
   Global route, before repair      -81.8          -116.2       FF hold on slice read data
   ================================ ============== ============ =====================================

At global route the timer read -81.8 ps of setup (scan enable paths, which
the flow's SDC times at the functional period and sign-off holds constant)
and -116.2 ps of hold at FF, on the register bridge's capture of the slices'
read data. The repair then started from figures far from the timer's::

   0* |  0 | 0 | 0 | 0 | 0 | +0.0% | -1853.562 | -131531.2 | -1006302.4 | 2362 | u_cross.u_boolean.fire\[31\]/D
    0 |  0 | 0 | 0 | +0.0% | -710.428 | -369619.031 | u_cross.event_class[46]/D

A timer session on the same database, after the same slew repair and with
the incremental router started but no routing layers set, read -81.77 ps,
and -42.2 ps of hold on ``u_cross.event_class[46]``. The stage's own report
after the incremental route agrees with the repair's figures, and shows
where they come from: two nets of the sample clock's tree grew from 21 fF to
84 fF when the incremental route rerouted them, and the delay of their
drivers rose to 356 ps and 346 ps::

   2   84.29   13.43   48.65  198.35 ^ clkbuf_3_2_0_clk_smp/Y (BUFx12f_ASAP7_75t_L)
   6   84.22   35.15  356.52  554.87 ^ clkbuf_4_4_0_clk_smp/Y (BUFx12f_ASAP7_75t_L)
  11   16.98   38.74  346.35  901.22 ^ clkbuf_leaf_15_clk_smp/Y (BUFx8_ASAP7_75t_L)

The global route had to run extra iterations to clear overflow before it
ended with none (265,890 um of wire, 13.8% of the resources in use), and the
non-leaf clock nets are held to M4 to M7, so the rerouted tree nets took long
detours. Setup repair then resized 3,534 instances, and hold repair found
1,947 endpoints at -710 ps. Both were stopped, and the global-route stage now
repairs slew and capacitance only; with that stage, run T4 still ends with
the detoured clock nets. The next attempt must keep the clock nets' global
routes through the incremental route (or route the clock first and leave it
fixed), and look at the 3,915 hold buffers that the tree's repair added on
placement parasitics.

Detailed route, GDS and sign-off of the top were not run in this attempt:
the first detailed route of the top took about 1 h 45 min, which did not fit
before the results had to be recorded.
