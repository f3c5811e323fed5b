# Hand-off check of one level and mode, on the hand-off files alone

set corners {SS TT FF}
set items {inputs sdc_standalone link parasitics sdc_read unconstrained_endpoints unclocked_registers check_setup}
set reported {}
set failures 0

proc result {ok item detail} {
    lappend ::reported $item
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

# Every item not yet reported fails, since it could not run
proc stop {reason} {
    foreach item $::items {
        if {$item ni $::reported} {
            result 0 $item "not run, $reason"
        }
    }
    exit 1
}

# Messages of a command, echoed to the log, with a Tcl error as a last line
# starting with Error
proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        append text "Error: $message\n"
    }
    puts -nonewline $text
    return $text
}

proc first_lines {lines} {
    set shown [join [lrange $lines 0 2] "; "]
    if {[llength $lines] > 3} {
        append shown "; and [expr {[llength $lines] - 3}] more"
    }
    return $shown
}

# Inputs
set missing {}
foreach name {HANDOFF_DIR HANDOFF_LEVEL HANDOFF_MODE SS_LIB_FILES TT_LIB_FILES FF_LIB_FILES MACRO_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    result 0 inputs "not set: $missing"
    stop "no inputs"
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)/$level
set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : ""}]
set netlist $folder/$level.v
set sdc $folder/${level}_$mode.sdc
set files [list $netlist $sdc]
foreach corner $corners {
    dict set spefs $corner $folder/${level}_$corner.spef
    set libs($corner) [concat $::env(${corner}_LIB_FILES) $::env(MACRO_LIB_FILES)]
    foreach block $blocks {
        lappend libs($corner) $::env(HANDOFF_DIR)/$block/${block}_$corner.lib
    }
    lappend files [dict get $spefs $corner] {*}$libs($corner)
}
foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    result 0 inputs "missing or empty: [first_lines $missing]"
    stop "inputs missing"
}
result 1 inputs "$level $mode, [llength $files] files"

# The SDC must stand alone: no script sourced, no sign-off helper called
set handle [open $sdc]
set text [read $handle]
close $handle
set found {}
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {(?:^|[;\[\{])\s*source\M} $line] || [regexp {at_mean_arrival|/opt/signoff} $line]} {
        lappend found "line $number: [string range [string trim $line] 0 79]"
    }
}
set standalone [expr {[llength $found] == 0}]
result $standalone sdc_standalone [expr {$standalone ? "no source, at_mean_arrival or /opt/signoff" : [first_lines $found]}]

# Libraries and netlist
define_corners {*}$corners
set problems {}
foreach corner $corners {
    foreach lib $libs($corner) {
        foreach line [split [capture [list read_liberty -corner $corner $lib]] \n] {
            if {[regexp {^Error} $line]} {
                lappend problems "$corner: $line"
            }
        }
    }
}
foreach line [split [capture [list read_verilog $netlist]] \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend problems $line
    }
}
# Tap, filler and decap cells have no Liberty view and link as black boxes.
foreach line [split [capture [list link_design $level]] \n] {
    if {[regexp {module (\S+) not found} $line -> module] && [regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
        continue
    }
    if {[regexp {^(Warning|Error)} $line]} {
        lappend problems $line
    }
}
if {![sta::network_is_linked]} {
    lappend problems "$level did not link"
}
result [expr {[llength $problems] == 0}] link [expr {[llength $problems] ? [first_lines $problems] : "$level linked at $corners"}]
if {![sta::network_is_linked]} {
    stop "no linked netlist"
}

# One SPEF a corner
set problems {}
dict for {corner spef} $spefs {
    foreach line [split [capture [list read_spef -corner $corner $spef]] \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            lappend problems "$corner: $line"
        }
    }
}
result [expr {[llength $problems] == 0}] parasitics [expr {[llength $problems] ? [first_lines $problems] : "read at $corners"}]

# An SDC that does not stand alone is not read: the integration has no
# sign-off tool to run it with.
if {!$standalone} {
    stop "the SDC does not stand alone"
}
set problems {}
foreach line [split [capture [list read_sdc $sdc]] \n] {
    if {[regexp {^(Warning|Error)} $line] || [regexp {not found|matched no|no match} $line]} {
        lappend problems $line
    }
}
if {[llength [all_clocks]] == 0} {
    lappend problems "no clock defined"
}
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [sta::get_name $clock]
}
result [expr {[llength $problems] == 0}] sdc_read [expr {[llength $problems] ? [first_lines $problems] : "clocks $clocks"}]

# check_setup: every line is a count of one kind of problem or a name under it
set text [capture {check_setup -verbose}]
set counts {}
set names {}
set kind ""
set unparsed {}
foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*?)\.?$} $line -> count what]} {
        set kind $what
        dict set counts $kind $count
        dict set names $kind {}
    } elseif {$kind ne "" && [regexp {^\s+(\S+)} $line -> name]} {
        dict lappend names $kind $name
    } else {
        lappend unparsed $line
    }
}

proc report_kind {item pattern} {
    dict for {what count} $::counts {
        if {[regexp $pattern $what]} {
            result 0 $item "$count $what, such as [first_lines [dict get $::names $what]]"
            dict unset ::counts $what
            return
        }
    }
    result 1 $item none
}
report_kind unconstrained_endpoints {^unconstrained endpoint}
report_kind unclocked_registers {^unclocked register}
set problems $unparsed
dict for {what count} $counts {
    lappend problems "$count $what"
}
result [expr {[llength $problems] == 0}] check_setup [expr {[llength $problems] ? [first_lines $problems] : "clean"}]

exit [expr {$failures ? 1 : 0}]
