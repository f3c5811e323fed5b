# Global routing with repair on its parasitics, detailed routing, and timing
# on the extracted wires

source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/layout.tcl

set level $::env(LEVEL)
set out $::env(STAGE_DIR)

poe_read_corners
read_db build/$level/cts/4_cts.odb
poe_read_sdc_built $::env(SDC_FUNC)
poe_set_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)

# Global route
# Overflow stops the stage here, with the congestion report and the database
# left for a look.
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt} message]} {
    write_db $out/5_1_grt.failed.odb
    error "global route: $message"
}
estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [poe_slack min SS] [poe_slack min FF]]

# Repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
# Hold buffers stay LVT, the slow flavour
set_dont_use *_ASAP7_75t_SL
poe_free_scan_enable
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
poe_hold_scan_enable
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "after repair: setup %.1f ps, hold SS %.1f ps, hold FF %.1f ps, cells %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [poe_slack min SS] [poe_slack min FF] [poe_cells]]
write_db $out/5_1_grt.odb

# Detailed route
set violations [poe_detailed_route $out]

# Checks
poe_check_constrained
poe_check_supplies
poe_check_legal

# The database goes out ahead of extraction, which drops the router's patches
poe_finish $out/5_route.odb

# Timing on extracted wires
poe_extract $out/5_route.spef

poe_write_reports $out/reports.txt
poe_write_metrics $out/metrics.txt [list "overflow 0" "drc $violations"]
