# Synthesis of one level with the hierarchy kept, for the area table by unit
# and kind (scripts/area_kinds.py). The mapping is the flow's (flow/common/synth.tcl):
# same Liberty, cells left out, clock gates, flops and ABC script, but each
# unit is mapped on its own, so logic is not shared across unit boundaries.
yosys -import

set top $::env(DESIGN)
set out $::env(STAGE_DIR)

source flow/common/synth_libs.tcl

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis with the hierarchy kept; the register-file wrappers are
# flattened into their units, so that each unit holds its macros
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy rf_*
synth -top $top -noabc -nofsm
opt -purge
yosys rename -wire
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge
tee -o $out/area_stat.txt stat {*}$liberty {*}$macro_liberty
write_json $out/area.json
