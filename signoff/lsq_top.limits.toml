kind = "block"
kit = "asap7"
# twice the planned 16,000 cells of the top's own
cells = 32000

[limits]
# the partitions take the other 2.0% of the 3% budget
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west
[[timing.port]]
name = "ldi*"
modes = ["func"]
input_ns = [0.0, 0.720]

[[timing.port]]
name = "ldv*"
modes = ["func"]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "sti*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "stv*"
modes = ["func"]
output_ns = [0.0, 0.720]

# east
[[timing.port]]
name = "fwd*"
modes = ["func"]
output_ns = [0.0, 0.555]

# north
[[timing.port]]
name = "rob_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "viol*"
modes = ["func"]
output_ns = [0.0, 0.610]

# south
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_loads_per_cycle"
min = 3.0

[[goal]]
figure = "bench_stores_per_cycle"
min = 2.0

[[goal]]
figure = "bench_verdict_latency"
max = 7

[[goal]]
figure = "bench_forward_latency"
max = 8

[[goal]]
figure = "bench_violation_latency"
max = 8

# outline at RTL freeze: 646.272 x 293.760 um, 2.2:1, from the partitions at 52% start utilization
[[goal]]
figure = "die_area_um2"
max = 189849.0
