# QoS rate and delay accounting unit at 1.2 GHz, eight slices and the top logic
kind = "block"
kit = "asap7"
# twice the planned 20,000 cells of the top's own logic, as a ceiling
cells = 40000

# functional clocks, core_clk at 1.2 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tmg_clk"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# aggregator on the west edge, allocation engine across the east channel
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.410]

# tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# top share of the 2.5% drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# fixed latency pin to pin
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# one 1,024-record round plus fill
[[goal]]
figure = "bench_round_cycles"
max = 1037

# the 1.1 GHz top's outline, 213.84 x 928.8 um, so the grade drops into the same SoC floorplan
[[goal]]
figure = "die_area_um2"
min = 198600
max = 198630
