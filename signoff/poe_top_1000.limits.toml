# poe_top_1000: the specification's limits for the top level with its four
# slices in the 1,000 MHz speed grade (the quarter rate of DDR5-8000). The
# port delays are those of the 900 MHz grade: they come from wire across the
# die and from the abutting channel controllers, not from the clock.

kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of the top's own logic
cells = 30000

# the top level's share of the 3% static drop; each slice takes the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW for each ledger macro at full load at 900 MHz, scaled to 1,000 MHz
[power]
macro_mw.fakeregfile_64x64 = 2.22

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# channel controllers abut the block
[[timing.port]]
name = "media*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan ports carry nothing while scan_en is held at 0, so in func they are
# bounded like the block's local ports, not by the transaction layer's 610 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# fabric descriptors, acks and reset come from the transaction layer across the die
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# two descriptors admitted a cycle, sustained with 64 initiators each closing a barrier every 16 writes, in lockstep or staggered
[[goal]]
figure = "bench_admit_per_kcycle"
min = 1990

# one release per slice per cycle, while a backlog drains and sustained with 64 initiators each closing a barrier every 16 writes
[[goal]]
figure = "bench_release_per_kcycle"
min = 990

# last durability completion of epoch E to the first release of E+1 in another slice, without contention
[[goal]]
figure = "bench_durable_to_release_cycles"
max = 12

# the 5:4 outline around four slices at 56% and the spine, as in the 900 MHz grade
[[goal]]
figure = "die_area_um2"
max = 63520
