# poe_slice_1000: the specification's limits for the channel slice partition
# in the 1,000 MHz speed grade (the quarter rate of DDR5-8000). The slice is
# the same design as in the 900 MHz grade, timed at the faster clock.

kind = "block"
kit = "asap7"

# twice the planned 24,000 cells, as in the 900 MHz grade
cells = 48000

# the slice's share of the 3% static drop; the top level takes the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 2 mW for each register-file macro at full load at 900 MHz, scaled to 1,000 MHz
[power]
macro_mw.fakeregfile_64x64 = 2.22
macro_mw.fakeregfile_128x64 = 2.22

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz, as in the 900 MHz grade
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# the slice outline at 56% utilization after routing, as in the 900 MHz grade
[[goal]]
figure = "die_area_um2"
max = 13520
