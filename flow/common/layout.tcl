# Shared procedures of the stages after placement

# Setup is repaired at the slow corner and hold at both ends
proc poe_read_corners {} {
    define_corners SS FF
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
        read_lef $lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach corner {SS FF} {
        foreach lib [concat $::env(${corner}_LIB_FILES) $::env(MACRO_LIB_FILES) [poe_block_libs $corner]] {
            read_liberty -corner $corner $lib
        }
    }
}

# The SDC once the tree is built, so that the port delays count from the
# registers' mean clock arrival
proc poe_read_sdc_built {file} {
    set ::clock_tree_built 1
    poe_read_sdc $file
    set_propagated_clock [all_clocks]
}

# Scan shift is checked for hold with the functional clock: scan_en is freed so
# that the chains' Q to SI paths are timed, and its own paths are cut because it
# is a constant in both modes.
proc poe_free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

proc poe_hold_scan_enable {} {
    set_case_analysis 0 [get_ports scan_en]
}

proc poe_slack {side corner} {
    return [sta::worst_slack -corner $corner -$side]
}

proc poe_cells {} {
    return [expr {[llength [[ord::get_db_block] getInsts]] - [llength [poe_macros]]}]
}

# Figures common to every stage, appended to the stage's metrics
proc poe_write_metrics {file extra} {
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[poe_um [$core dx]] * [poe_um [$core dy]]}]
    set cell_area [poe_cell_area]
    set metrics [open $file w]
    puts $metrics "cells [poe_cells]"
    puts $metrics [format "cell_area_um2 %.1f" $cell_area]
    puts $metrics [format "utilization_pct %.1f" [expr {100 * $cell_area / ($core_area - [poe_macro_area])}]]
    puts $metrics [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $metrics [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $metrics [format "hold_wns_ss_ps %.1f" [poe_slack min SS]]
    puts $metrics [format "hold_wns_ff_ps %.1f" [poe_slack min FF]]
    foreach line $extra {
        puts $metrics $line
    }
    close $metrics
    puts [read [open $file]]
}

proc poe_write_reports {file} {
    file delete -force $file
    tee -quiet -file $file {report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
    tee -quiet -append -file $file {report_checks -path_delay min -corner FF -group_path_count 5 -digits 1}
    tee -quiet -append -file $file {report_checks -path_delay min -corner SS -group_path_count 5 -digits 1}
    tee -quiet -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout}
    tee -quiet -append -file $file {report_clock_skew}
    tee -quiet -append -file $file {report_clock_min_period}
    tee -quiet -append -file $file {report_design_area}
}

# Detailed route with its violation report and the antenna check, giving the
# count of violations. ASAP7's technology LEF has no antenna rules and the kit
# no diode, so the check is the whole of antenna repair.
proc poe_detailed_route {out} {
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
    return $violations
}

# Extracted wires, one SPEF for both corners. Call it after the database is
# written, since extraction drops the router's patches.
proc poe_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}
