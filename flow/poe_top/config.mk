# poe_top settings, by stage

# The top closes to the 900 MHz constraints with slice budget version 2
FLOW_SPEED_GRADE := 900

# Synthesis, with the slice as a hardened block
RTL_LIST := rtl/files.f
# The 128x64 view only serves the store wrapper in the file list, which the
# black-boxed slice uses
MACROS := fakeregfile_64x64 fakeregfile_128x64
export SYNTH_BLACKBOXES := poe_slice
export BLOCK_PARAMETERS := ENTRIES COUNT_BITS

# Floorplan
export BLOCK_LEFS := build/poe_slice/views/poe_slice.lef
export BLOCK_GDS := build/poe_slice/final/6_final.gds
export BLOCK_LIB_FILES := build/poe_slice/views/poe_slice_SS.lib
export ASPECT := 1.25
# The spine's logic failed detailed placement at 28.4 um (run t7) and closed at
# 32.396 um in release 1.0
export TOP_SPINE_WIDTH := 32.39
export TOP_EDGE_STRIP := 2
export TOP_COLUMN_CHANNEL := 4
# Rows north and south of the slices for the fabric and scan pins' buffers
export TOP_END_STRIP := 4
export CORE_MARGIN := 0.54
export MACRO_HALO := 2.0
export HOLD_BUFFER_STRIP := 4.0
export SCAN_CHAINS := 4
export SCAN_FIRST_BIT := 32
export MAX_ROUTING_LAYER := M7
export SUPPLY_PIN_LAYER := M9
# Pins: release 1.1's, from flow/poe_top/pins_1.1.tsv (pins.tcl)
LEVEL_FLOORPLAN_SETTINGS := TOP_SPINE_WIDTH TOP_EDGE_STRIP TOP_COLUMN_CHANNEL TOP_END_STRIP \
	HOLD_BUFFER_STRIP SUPPLY_PIN_LAYER BLOCK_LIB_FILES

# Placement
export PLACE_DENSITY := 0.60
export PLACE_REPAIR_TNS := 0

# Clock tree
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_REPAIR_TNS := 100
# The top's clock gates stay whole, with the tree builder's subtrees. Split,
# they joined the slices on the builder's macro tree, which then clocked the
# slices' pins with the top's registers as if the slices had no insertion delay
# of their own (hold -154 ps at SS, 5,394 hold buffers).
export CTS_GATE_SINKS := 0
# A register leaf whose registers span more than 50 um (half perimeter) is
# split in two. The builder clustered two registers south of the ledger with
# eight north of it (82.6 um), also with a cluster size of 10 and diameter of
# 25 um, and the far end of such a leaf broke the clock slew limit at TT
# (69.7 ps on a leaf of 78.8 um, so-t5).
export CTS_LEAF_SPAN := 50
# In the session that built the top's tree, repair_design stopped with a
# segmentation fault (run t23); on the tree's database read afresh it ran
# through
export CTS_REPAIR_SESSION := fresh
# The top's registers are balanced against the slice pins so that they are
# clocked about 10 ps after the mean of the slices' registers, release 1.1's
# relation, on which budget version 2's hold minimums rest. In 1.1 that was
# 222 ps (437.4 against 214.9 ps at SS) with a slice whose insertion was
# 251.6 ps; the slice's insertion is now 238.9 ps (run r14), 12.7 ps earlier.
export CTS_BLOCK_LATENCY := 209
# Hold is repaired to the SDC's uncertainty alone, since every hold buffer
# counts against the cell limit
export HOLD_MARGIN := 0
# but in the tree stage to 6 ps: the global route's wires then found 156
# endpoints of down to -6.4 ps at FF, whose 168 hold buffers left the spine's
# centre, where the epoch ledger sits, congested for the incremental global
# route (GRT-0116, run t24)
export CTS_HOLD_MARGIN := 6

# Routing
# Share of each layer's global-route capacity held back, so that detailed
# routing finds room for pin access
export ROUTE_LAYER_ADJUSTMENT := 0.3

# ECO
# The reroute after each round's repair cost the worst paths 30 ps (round 1)
# and 13.5 ps (round 2) in runs t14-e1 and t14-e2, so the first round's repair
# aims 30 ps above zero
export ECO_SETUP_MARGIN := 30
# The second round's reroute moved hold at FF by 0.7 ps (t17-e2b: +0.07 ps
# after its repair, -0.6 ps on its own wires at a ledger register file's read
# address), and flat timing read that path 2.4 ps worse than the top alone, so
# its hold repair aims 6 ps above zero
export ECO2_HOLD_MARGIN := 6

# Final
# Two ECO rounds: the first one's detailed route moved the worst setup paths'
# wires (+0.8 ps on the route's wires, -29.5 ps on its own, runs/runs.rst t14-e1).
# The final reads the second round's database once the nets that share an
# instance's name are renamed.
export RENAME_SOURCE := eco2/5_eco
export FINAL_SOURCE := rename
