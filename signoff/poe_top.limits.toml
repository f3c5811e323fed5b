# poe_top: the specification's limits for the top level with its four slices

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

# 2 mW for each ledger macro at full load
[power]
macro_mw.fakeregfile_64x64 = 2.0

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

# channel controllers abut the block
[[timing.port]]
name = "media*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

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

# the 5:4 outline around four slices at 56% and the spine, 281.772 x 225.400 um
[[goal]]
figure = "die_area_um2"
max = 63520
