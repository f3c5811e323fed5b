# Fill and the final database, DEF and netlist

source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/layout.tcl

set level $::env(LEVEL)
set out $::env(STAGE_DIR)

poe_read_corners
read_db $::env(FINAL_DB).odb

# Fill cells only: decap cells could break spacing to the routed wires
filler_placement $::env(FILL_CELLS)
global_connect

poe_check_supplies
poe_check_legal

poe_finish $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
