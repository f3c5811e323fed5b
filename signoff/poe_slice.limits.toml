# poe_slice: the specification's limits for the channel slice partition

kind = "block"
kit = "asap7"

# twice the planned 24,000 cells, since synthesis settings alone move the count by half
cells = 48000

# the slice's share of the 3% static drop; the top level takes the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 2 mW for each register-file macro at full load
[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# the slice outline at 56% utilization after routing, 122.688 x 110.160 um
[[goal]]
figure = "die_area_um2"
max = 13520
