# Fabric memory bridge, derivative N50 (southwest 50% x 50% notch): the specification's limits.
# They are the block's, with N50's outline in place of the block's, since included limits cannot be overridden.

kind = "block"
kit = "asap7"
cells = 156000                 # twice the planned 78,000 synthesized cells

[limits]
ir_drop_pct = 3                # static drop per rail

[power]
mode = "func"                  # power is judged in the function mode
corner = "TT"                  # at the typical corner, 0.70 V
workload = "test=workload"     # the sustained workload run, in its steady window:
from_ns = 20184                # cycles 30,307 to 31,307 at 666 ps, two inbound and one outbound wavelet a
to_ns = 20850                  # cycle with two core loads and a store, as the run prints them
macro_mw.fakeram7_256x32 = 1.287 # each bank accessed every cycle: 1.2 mW at 1.4 GHz, scaled to 1.5 GHz and rounded up
macro_mw.fakeram7_128x64 = 0.965 # descriptor macros: 0.9 mW at 1.4 GHz, scaled and rounded up
macro_mw.fakeram7_64x28 = 0.965  # task macro: 0.9 mW at 1.4 GHz, scaled and rounded up

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.666              # release 1.2: 1.5 GHz at SS, 0.63 V, 100 C (release 1.1: 0.714 ns, 1.4 GHz)
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.39]         # the next tile's router
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.25]         # the abutting core
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]          # register port, against clk_reg
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"               # M8 and M9 carry power
top_supply_layer = "M9"

[[goal]]
figure = "bench_ingress_per_kcycle"     # two inbound wavelets a cycle, sustained
min = 2000

[[goal]]
figure = "bench_egress_per_kcycle"      # one outbound wavelet a cycle, sustained
min = 1000

[[goal]]
figure = "bench_load_latency_cycles"    # core load to the farthest bank, no conflict
max = 6

[[goal]]
figure = "die_area_um2"                 # N50 outline: S = 220.32 um, notch 110.16 um, from 58% utilization over the L
max = 48541

[[goal]]
figure = "power_mw"                     # the steady window's power at TT with the macro access power: release 1.1's goal of
max = 108.27                            # 101.0 mW at 714 ps, at the same energy a cycle at 666 ps (101.0 x 714 / 666, rounded down)

[[goal]]
figure = "cell_power_mw"                # recorded: the power outside the macros
value = "power_mw - macro_power_mw"
