# Netlist of a stage database for the scan shift simulation
read_db $::env(ODB)
write_verilog $::env(NETLIST)
