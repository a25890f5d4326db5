# 16-rule derivative of fei: the release 1.3 function with 16 rules per direction at 1.35 GHz,
# on release 1.0's outline rule
kind = "block"
kit = "asap7"
cells = 230000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeram7_128x64 = 1.5

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_link"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.375]

[[goal]]
figure = "bench_flit_rate_permille"
min = 1000

[[goal]]
figure = "bench_max_flit_latency_max_cycles"
max = 6

[[goal]]
figure = "flit_latency_spread_cycles"
value = "bench_max_flit_latency_max_cycles - bench_min_flit_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_max_replay_flag_latency_max_cycles"
max = 7

[[goal]]
figure = "link_throughput_gbps"
value = "bench_flit_rate_permille * 0.32 / period_clk_link_ns"

# outline frozen from the derivative's own synthesis: die 164.808 x 205.2 um, 1.25 times as tall
# as wide, 60% starting utilization
[[goal]]
figure = "die_area_um2"
min = 33750
max = 33900

[[goal]]
figure = "die_aspect_ratio"
value = "die_height_um / die_width_um"
min = 1.245
max = 1.255
