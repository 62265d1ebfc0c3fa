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

# clocks: the 950 MHz grade, DDR5-7600's transfer rate over eight
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0526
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

# core_clk port budgets keep their share of the period (the 900 MHz figures times 1.0526/1.111, external delays rounded up)

# west
[[timing.port]]
name = "ldi*"
modes = ["func"]
input_ns = [0.0, 0.683]

[[timing.port]]
name = "ldv*"
modes = ["func"]
output_ns = [0.0, 0.683]

[[timing.port]]
name = "sti*"
modes = ["func"]
input_ns = [0.0, 0.474]

[[timing.port]]
name = "stv*"
modes = ["func"]
output_ns = [0.0, 0.683]

# east
[[timing.port]]
name = "fwd*"
modes = ["func"]
output_ns = [0.0, 0.526]

# north
[[timing.port]]
name = "rob_*"
modes = ["func"]
input_ns = [0.0, 0.422]

[[timing.port]]
name = "viol*"
modes = ["func"]
output_ns = [0.0, 0.578]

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

# the outline of the next stepping, with the data TLB south of it: 646.272 x 259.200 um
[[goal]]
figure = "die_area_um2"
max = 167513.8

[[goal]]
figure = "die_width_um"
max = 646.272

[[goal]]
figure = "die_height_um"
max = 259.2
