kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.0 }

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["req0_*", "req1_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rsp0_*", "rsp1_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "psn_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rstc_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_requests_per_kcycle"
min = 2000

[[goal]]
figure = "bench_walk_cycles"
max = 1600

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 8

# outline frozen with the RTL: die 344.952 x 173.880 um, core 342.792 x 171.450 um, 47% starting utilization
[[goal]]
figure = "die_area_um2"
max = 59981

# power target of release 1.2: the workload's power at SS was 86.8 mW at release 1.1, the ten macros' fixed
# 46 mW among it; at least 4.3 mW less, over a tenth of what the standard cells draw
[[goal]]
figure = "power_mw"
max = 82.5

# the standard cells' share, recorded beside it
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
