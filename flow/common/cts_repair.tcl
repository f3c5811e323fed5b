# Repair of the clock tree stage, after cts.tcl in its session or, with
# CTS_REPAIR_SESSION = fresh, in a session of its own on the tree's database

if {$::env(CTS_REPAIR_SESSION) eq "fresh"} {
    source flow/common/open.tcl
    source flow/common/checks.tcl
    source flow/common/layout.tcl

    set level $::env(LEVEL)
    set out $::env(STAGE_DIR)

    poe_read_corners
    read_db $out/4_tree.odb
    poe_read_sdc_built $::env(SDC_FUNC)
    poe_set_rc
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set block [ord::get_db_block]
}

# The clock port's net must stay as the tree left it. Repair after the tree
# once put a buffer on it (top, run t21), which moved every arrival, and the
# top's arrival at the slice pins is bound to 1.1's within 10 ps, so the stage
# checks the port's loads after repair.
proc poe_clock_entry {} {
    set loads {}
    foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $loads]
}
set clock_entry [poe_clock_entry]
puts "clock entry: [join $clock_entry {, }]"

# Repair, then hold on the functional paths and on the scan chains
repair_design
repair_timing -setup -repair_tns $::env(CTS_REPAIR_TNS)
# Hold buffers stay LVT, the slow flavour
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
poe_free_scan_enable
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
poe_hold_scan_enable
global_connect
if {[poe_clock_entry] ne $clock_entry} {
    error "cts: repair changed the clock port's loads from $clock_entry to [poe_clock_entry]"
}

detailed_placement
optimize_mirroring
detailed_placement
estimate_parasitics -placement

# Checks
poe_check_constrained
poe_check_supplies
poe_check_legal

# Reports
poe_write_reports $out/reports.txt
poe_write_metrics $out/metrics.txt {}

poe_finish $out/4_cts.odb
