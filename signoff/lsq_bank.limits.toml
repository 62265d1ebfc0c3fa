kind = "block"
kit = "asap7"
# twice the planned 22,000 cells
cells = 44000

[limits]
# the top takes the other 1.0% of the 3% budget
ir_drop_pct = 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeregfile_128x64 = 2.5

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

# outline at RTL freeze: 130.896 x 112.320 um at 52% start utilization
[[goal]]
figure = "die_area_um2"
max = 14702.3
