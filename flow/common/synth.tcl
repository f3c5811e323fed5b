# Flat synthesis of one level at the slow corner
yosys -import

set top $::env(DESIGN)
set out $::env(STAGE_DIR)

source flow/common/synth_libs.tcl

# RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# A hardened block is built from its own defaults, and the netlist reader of
# the later stages takes no parameters on its instances
foreach module $::env(SYNTH_BLACKBOXES) {
    foreach parameter $::env(BLOCK_PARAMETERS) {
        setparam -unset $parameter t:$module
    }
}

# Generic synthesis, flattened. FSM extraction is left out: it ran for over half an
# hour on a state register of the completion arbiter, and no state machine here
# gains from recoding.
synth -flatten -top $top -noabc -nofsm
opt -purge

# Cells named after the wires they drive, so that flops keep their register names
yosys rename -wire

# Clock gates on the ICG cell. Its test enable comes tied low from the pass and
# is then moved onto scan_en, so that every gated register shifts.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys cd $top
foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)] {
    yosys connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd

# Mapping
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty {*}$macro_liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
