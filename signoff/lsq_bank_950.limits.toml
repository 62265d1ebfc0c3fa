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

# 1.5 and 2.5 mW at 900 MHz, scaled to 950 MHz and rounded up
[power.macro_mw]
fakeregfile_64x64 = 1.59
fakeregfile_128x64 = 2.64

# the 950 MHz grade, DDR5-7600's transfer rate over eight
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

# the outline of the 900 MHz partition: 130.896 x 112.320 um
[[goal]]
figure = "die_area_um2"
max = 14702.3

[[goal]]
figure = "die_width_um"
max = 130.896

[[goal]]
figure = "die_height_um"
max = 112.32
