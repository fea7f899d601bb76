# trg_slice_eco: the channel slice of the production stepping, after its ECO
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 placed cells

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% budget; the top holds 2.5

[timing]
max_slew_ns = 0.120                # data nets, production stepping (base 0.160)

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.941

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.028]    # hold, setup; production hold (base 0.005)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_edges_per_cycle"   # FIGURE edges_per_cycle: edges measured per channel per cycle, densest workload
min = 8.0

[[goal]]
figure = "die_area_um2"            # 2:1 outline at 53% utilization of the frozen cell and macro area (4,644 um2), within 2.5%
min = 8540
max = 8980
