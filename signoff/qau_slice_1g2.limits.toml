# QoS accounting slice at 1.2 GHz, hardened once and placed eight times
kind = "block"
kit = "asap7"
# twice the planned 7,800 cells, as a ceiling; the first synthesis
# corrected the plan's 36,000
cells = 15600

# functional clock, 1.2 GHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# slice share of the 2.5% drop per rail
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# fixed latency within a slice
[[goal]]
figure = "bench_max_latency_cycles"
max = 11

# one 1,024-record round plus fill
[[goal]]
figure = "bench_round_cycles"
max = 1035

# the 1.1 GHz slice's outline, 205.2 x 103.68 um, so the grade drops into the same top
[[goal]]
figure = "die_area_um2"
min = 21270
max = 21280
