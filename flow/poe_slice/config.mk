# poe_slice settings, by stage

# The slice closes to the 1,000 MHz constraints, so that one layout signs off
# at both 1,000 and 900 MHz
FLOW_SPEED_GRADE := 1000

# Synthesis
RTL_LIST := rtl/slice.f
MACROS := fakeregfile_64x64 fakeregfile_128x64
export SYNTH_BLACKBOXES :=
export BLOCK_PARAMETERS :=

# Floorplan
# Standard cells with scan over the core less macros, so that placement lands near
# 53% and the tree, hold and repair buffers bring the routed slice to 56%
export UTILIZATION := 0.52
# Shape solved so that four slices, the spine, two edge strips and the column
# channel make a 5:4 die
export ASPECT := 1.25
export TOP_SPINE_WIDTH := 30
export TOP_EDGE_STRIP := 2
export TOP_COLUMN_CHANNEL := 4
export CORE_MARGIN := 0.54
export MACRO_HALO := 2.0
export HOLD_BUFFER_STRIP := 4.0
export MATRIX_CHANNEL := 16
export SCAN_CHAINS := 8
export SCAN_FIRST_BIT := 0
export MAX_ROUTING_LAYER := M6
export SUPPLY_PIN_LAYER := M6
# M4 only: the top mirrors the slice, and no block height puts mirrored pins on
# both the M4 and the M6 track grids, whose offsets differ
export PIN_LAYERS := M4
export MEDIA_PIN_SPAN := 12
# Outline from the plan (Revision 1.1, slice area): 50 row groups, and the
# widest slice that leaves the top a spine of at least 32.4 um in a 5:4 die
export SLICE_WIDTH ?= 119.232
export SLICE_HEIGHT ?= 108.0
LEVEL_FLOORPLAN_SETTINGS := SLICE_WIDTH SLICE_HEIGHT TOP_SPINE_WIDTH TOP_EDGE_STRIP TOP_COLUMN_CHANNEL HOLD_BUFFER_STRIP MATRIX_CHANNEL \
	SUPPLY_PIN_LAYER PIN_LAYERS MEDIA_PIN_SPAN

# Placement
export PLACE_DENSITY := 0.60
# Share of failing endpoints that timing repair works on at this stage
export PLACE_REPAIR_TNS := 0

# Clock tree
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_REPAIR_TNS := 100
# Clock gates are split within 32 um, not 16: the entries' ten-flop gates then
# make fewer copies (488 in place of 631, 40 um2 less) and the clock tree
# closed with better slack (-0.8 ps in place of -6.2 ps, runs a2c and r11)
export CTS_GATE_SPAN := 32
# Hold is repaired to the SDC's uncertainty alone, since every hold buffer
# counts against the cell limit
export HOLD_MARGIN := 0

# Routing
# Share of each layer's global-route capacity held back, so that detailed
# routing finds room for pin access
export ROUTE_LAYER_ADJUSTMENT := 0.3

# ECO
# Hold inside a slice read 3.3 to 4.0 ps worse in flat timing than in the
# slice alone (run flat-t17c, u_release_picker.slot_row into a scan input of
# u_slice_ingress.queue at FF), and the second round's reroute took 3.2 ps off
# a repair to 6 ps (run r6-e2b), so that round repairs hold to 10 ps
export ECO2_HOLD_MARGIN := 10

# Final
# Three ECO rounds on the routed slice. The first one's detailed route left
# hold at -0.2 ps at FF on its new wires (run r6-e1). On the RTL with the
# picker's waiting flag the second round's 173 hold buffers, two of them on
# the path from media_wr_ready into the picker's output skid, left setup at
# -20.0 ps at SS after its reroute (run r14-e2).
export FINAL_SOURCE := eco3
# The third round's reroute of 1,242 nets took 2.7 ps off its repair to
# +2.2 ps (run r14-e3a), so it aims at 5 ps
export ECO3_SETUP_MARGIN := 5
