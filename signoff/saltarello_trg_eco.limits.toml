# saltarello_trg_eco: the top level of the production stepping, after its ECO
kind = "block"
kit = "asap7"
cells = 26000                      # twice the planned 13,000 cells of the top's own

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% budget; the slice holds 0.5

[timing]
max_slew_ns = 0.120                # data nets, production stepping (base 0.160)

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.941

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["clk_smp", "clk_reg"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.028]    # hold, setup; production hold (base 0.005)

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "trg_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_edges_per_cycle"   # FIGURE edges_per_cycle: edges measured per channel per cycle, densest workload
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles" # FIGURE latency_cycles: sample bus to trigger record
max = 15
