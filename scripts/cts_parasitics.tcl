# Netlist and placement-estimated parasitics of a level's clock-tree database,
# for flat timing before detailed routing

source flow/common/open.tcl

foreach name {LEVEL EARLY_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CTS PARASITICS FAIL: $name is not set"
        exit 1
    }
}
set out $::env(EARLY_OUT)
file mkdir $out

poe_read_kit SS
read_db build/$::env(LEVEL)/cts/4_cts.odb

# Wire estimates as the clock-tree stage made them
poe_set_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/4_cts.spef
write_verilog $out/4_cts.v
puts "cts parasitics: [file size $out/4_cts.spef] bytes of SPEF, [file size $out/4_cts.v] bytes of netlist"
