# Stand-alone SDC of one level and mode for the hand-off

source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/layout.tcl

proc fail {message} {
    puts "HANDOFF SDC FAIL: $message"
    exit 1
}

# Settings
foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
if {$level ni {poe_slice poe_top}} {
    fail "HANDOFF_LEVEL is $level, not poe_slice or poe_top"
}
if {$mode ni {func shift}} {
    fail "HANDOFF_MODE is $mode, not func or shift"
}
set sdc constraints/${level}_$mode.sdc
foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

# Kit, netlist and wires at the flow's corners
poe_read_corners
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

foreach corner {SS FF} {
    tee -quiet -variable text [list read_spef -corner $corner $::env(HANDOFF_SPEF)]
    puts -nonewline $text
    foreach line [split $text \n] {
        if {[regexp -nocase {warning|error} $line]} {
            fail "read_spef at $corner: $line"
        }
    }
}

# Constraints against the built tree, after the wires. at_mean_arrival picks
# the reference pin over both corners of this session, and write_sdc keeps it.
poe_read_sdc_built $sdc
if {[llength $::poe_failures]} {
    fail "[llength $::poe_failures] constraints match nothing in $sdc"
}

# With its test enable held at 1, ICGx1 passes no rising edge in OpenSTA, and
# every endpoint behind a clock gate would be unconstrained in shift mode. As in
# scripts/flat_timing.tcl, the case moves from the port to the scan flops' SE
# pins, so that the gates stay open as on silicon.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    if {[llength $scan_flops] == 0} {
        fail "no scan flops to hold in shift mode"
    }
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    puts "handoff_sdc: scan enable held on [llength $scan_flops] scan flops, clock gates left open"
}

file mkdir [file dirname $::env(HANDOFF_SDC)]
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)
puts "handoff_sdc: $level $mode written to $::env(HANDOFF_SDC)"
