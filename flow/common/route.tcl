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
# ASAP7's technology LEF has no antenna rules and the kit no diode, so the
# antenna check below is the whole of antenna repair.
detailed_route -output_drc $out/drc.rpt -verbose 1
if {![file exists $out/drc.rpt]} {
    error "detailed route wrote no violation report"
}
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $out/drc.rpt]]]]
if {$violations} {
    poe_fail "$violations routing violations"
}
tee -quiet -variable antennas {check_antennas -verbose}
puts $antennas
if {![regexp {Found 0 net violations} $antennas]} {
    poe_fail "antenna violations"
}

# Checks
poe_check_constrained
poe_check_supplies
poe_check_legal

# The database goes out ahead of extraction, which drops the router's patches
poe_finish $out/5_route.odb

# Timing on extracted wires, one SPEF for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out/5_route.spef
}

poe_write_reports $out/reports.txt
poe_write_metrics $out/metrics.txt [list "overflow 0" "drc $violations"]
