# Tamarack-SAC sign-off limits, from the requirements

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for IR analysis is assumed, since the macros have no characterized power
[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_128x64 = 1.5, fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.0 }

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "release_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "context_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[goal]]
figure = "bench_hit_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# Outline at RTL freeze: the 2:1 die that gives 52% starting utilization for the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 37300
max = 38075
