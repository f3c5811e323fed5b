# Clock arrival, skew and insertion delay of a level at SS and FF
# openroad -exit -no_init scripts/clock_report.tcl, with LAYOUT_DB, LAYOUT_LEVEL,
# SPEF (optional) and the kit's SS_LIB_FILES, FF_LIB_FILES and MACRO_LIB_FILES
# in the environment. Exits non-zero on anything it cannot read.

set corners {SS FF}

proc stop {message} {
    puts "FAIL clock_report: $message"
    exit 2
}

foreach name {LAYOUT_DB LAYOUT_LEVEL SS_LIB_FILES FF_LIB_FILES MACRO_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(LAYOUT_LEVEL)
if {$level ni {poe_slice poe_top}} {
    stop "unknown level $level"
}
set sdc constraints/${level}_func.sdc
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set block_lib ""
if {$level eq "poe_top"} {
    set block_lib [expr {[info exists ::env(BLOCK_LIB_FILES)] && $::env(BLOCK_LIB_FILES) ne ""
        ? $::env(BLOCK_LIB_FILES) : "build/poe_slice/views/poe_slice_SS.lib"}]
}
if {$spef eq "" && (![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq "")} {
    stop "PLATFORM_DIR is not set, and without SPEF the wire estimate needs the kit's RC"
}
foreach file [concat $::env(LAYOUT_DB) $sdc $spef] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

if {[catch {read_db $::env(LAYOUT_DB)} message]} {
    stop "cannot read $::env(LAYOUT_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no block in $::env(LAYOUT_DB)"
}
if {[$block getName] ne $level} {
    stop "$::env(LAYOUT_DB) holds [$block getName], not $level"
}

# Timing views, one set per corner
define_corners {*}$corners
set views {}
foreach corner $corners {
    set before [get_libs -quiet *]
    set files [concat $::env(${corner}_LIB_FILES) $::env(MACRO_LIB_FILES)]
    foreach lib $block_lib {
        lappend files [string map [list _SS.lib _${corner}.lib] $lib]
    }
    foreach file $files {
        if {![file readable $file]} {
            stop "cannot read $file"
        }
        if {[catch {read_liberty -corner $corner $file} message]} {
            stop "$file: $message"
        }
    }
    dict set views $corner [lmap lib [get_libs -quiet *] {
        if {$lib in $before} continue
        set lib
    }]
}

# Every master but fill, decap and taps has a view at each corner
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    dict set masters [$master getName] 1
}
foreach corner $corners {
    set missing {}
    foreach name [dict keys $masters] {
        set found 0
        foreach lib [dict get $views $corner] {
            if {[$lib find_liberty_cell $name] ni {"" NULL}} {
                set found 1
                break
            }
        }
        if {!$found} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        stop "no $corner view of [llength $missing] cells ([lrange $missing 0 4])"
    }
}

# Constraints once the tree is built
set ::clock_tree_built 1
if {[catch {tee -quiet -variable text [list read_sdc $sdc]} message]} {
    stop "$sdc: $message"
}
foreach line [split $text \n] {
    if {[regexp {not found|matched no|no match} $line]} {
        stop "$sdc: $line"
    }
}
if {![llength [all_clocks]]} {
    stop "$sdc defines no clock"
}
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
    foreach corner $corners {
        if {[catch {read_spef -corner $corner $spef} message]} {
            stop "$spef: $message"
        }
    }
    set parasitics "extracted ($spef)"

    # Drivers left bare by the SPEF, of which none may be on the clock
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
        stop "report_parasitic_annotation gave no count:\n$text"
    }
    set bare_clock {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> driver]} {
            continue
        }
        if {[string first / $driver] >= 0} {
            set pin [sta::find_pin $driver]
            set net [expr {$pin eq "NULL" || [$pin net] eq "NULL" ? "" : [get_full_name [$pin net]]}]
        } else {
            set bterm [$block findBTerm $driver]
            set net [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
        }
        if {[dict exists $clock_nets $net]} {
            lappend bare_clock $net
        }
    }
    if {[llength $bare_clock]} {
        stop "$spef leaves [llength $bare_clock] clock nets without parasitics ([lrange $bare_clock 0 4])"
    }
    append parasitics ", $bare drivers without parasitics, none on the clock"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # Clock wires are estimated on M5, as in the tree stage, because they are
    # routed on M4 and above.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
sta::find_timing_cmd 1

# Clock ports of a register cell, with the edge each captures on, from its
# setup checks
proc capture_ports {cell} {
    global captures
    set name [$cell name]
    if {![info exists captures($name)]} {
        set captures($name) {}
        foreach arcs [$cell timing_arc_sets] {
            if {[$arcs role] ne "setup" || [$arcs from] eq "NULL"} {
                continue
            }
            set port [[$arcs from] name]
            if {![dict exists $captures($name) $port]} {
                dict set captures($name) $port [[lindex [$arcs timing_arcs] 0] from_edge_name]
            }
        }
    }
    return $captures($name)
}

# Early and late arrival of a pin's capture edge, by clock and corner, in ps
proc pin_arrivals {pin edge} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ [\^v](?:min|max) unclocked } [$path tag]]} {
                continue
            }
            if {![regexp {^\S+ (\S+) [\^v](?:min|max) (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] \
                -> corner clock mark mode]} {
                $paths finish
                stop "unread path tag at [get_full_name $pin]: [$path tag]"
            }
            if {$mode ne "prop"} {
                $paths finish
                stop "$clock is ideal at [get_full_name $pin]"
            }
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
            if {[dict exists $found $clock $corner $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $corner $side]]
            }
            dict set found $clock $corner $side $time
        }
        $paths finish
    }
    return $found
}

set clock_pins [sta::all_registers -clock_pins]

# Register files capture on wclk as well, which has no arc to an output and so
# is missing from OpenSTA's register clock pins
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} {
        stop "[$inst getName] is not in the timing graph"
    }
    set ports [capture_ports [$sta_inst liberty_cell]]
    set pins [$sta_inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set port [$pin liberty_port]
        if {$port ne "NULL" && [dict exists $ports [$port name]] && $pin ni $clock_pins} {
            lappend clock_pins $pin
        }
    }
    $pins finish
}

# Nominal arrival at each register clock pin: midway between the early and the
# late path, so that the derates cancel
set groups {}
set unclocked {}
set count 0
foreach pin $clock_pins {
    set cell [[$pin instance] liberty_cell]
    set master [[ord::get_db] findMaster [$cell name]]
    if {$master eq "NULL"} {
        stop "no master for [get_full_name $pin]"
    }
    set group [expr {[$master isBlock] ? [$master getName] : "flops"}]
    set ports [capture_ports $cell]
    set port [[$pin liberty_port] name]
    if {![dict exists $ports $port]} {
        stop "no setup check on [get_full_name $pin]"
    }
    set edge [dict get $ports $port]
    set arrivals [pin_arrivals $pin $edge]
    incr count
    foreach corner $corners {
        set clocks 0
        dict for {clock by_corner} $arrivals {
            if {![dict exists $by_corner $corner min] || ![dict exists $by_corner $corner max]} {
                continue
            }
            incr clocks
            set early [dict get $by_corner $corner min]
            set late [dict get $by_corner $corner max]
            dict lappend groups "$clock $corner $group" [list [expr {($early + $late) / 2}] [get_full_name $pin]]
        }
        if {!$clocks} {
            lappend unclocked "[get_full_name $pin] ($corner)"
        }
    }
}
if {!$count} {
    stop "no register clock pins"
}
if {[llength $unclocked]} {
    stop "[llength $unclocked] register clock pins without a propagated arrival: [lrange $unclocked 0 4]"
}

# Spread of a group's arrivals
proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    set sum 0.0
    foreach entry $sorted {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    return [list [llength $sorted] $low [expr {$sum / [llength $sorted]}] $high $low_pin $high_pin]
}

proc spread_line {clock corner group entries} {
    lassign [spread $entries] count low mean high low_pin high_pin
    return [format "%s %s %-18s %5d pins, min %6.1f, mean %6.1f, max %6.1f, max - min %6.1f ps (earliest %s, latest %s)" \
        $clock $corner $group $count $low $mean $high [expr {$high - $low}] $low_pin $high_pin]
}

puts "clock_report $level: $parasitics, arrival midway between early and late paths"
set summary {}
set means {}
foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
    foreach corner $corners {
        set registers {}
        dict for {key entries} $groups {
            lassign $key group_clock group_corner group
            if {$group_clock ne $clock || $group_corner ne $corner} {
                continue
            }
            puts [spread_line $clock $corner $group $entries]
            dict set means $clock $corner $group [lindex [spread $entries] 2]
            # A hardened block's pin is not where its registers are clocked
            if {$group ne "poe_slice"} {
                lappend registers {*}$entries
            }
        }
        if {![llength $registers]} {
            stop "no register of $clock at $corner"
        }
        puts [spread_line $clock $corner registers $registers]
        lassign [spread $registers] count low mean high
        dict set means $clock $corner registers $mean
        lappend summary [format "%s %s insertion delay %.1f ps, skew %.1f ps" $clock $corner $mean [expr {$high - $low}]]
    }
}

# OpenSTA's own view, with derates, uncertainty and reconvergence credit
set internal [expr {$level eq "poe_top" ? "-include_internal_latency" : ""}]
foreach corner $corners {
    foreach check {setup hold} {
        tee -quiet -variable text "report_clock_skew -$check -scenes $corner $internal -digits 1"
        if {![regexp -line "^\\s*-?\[0-9.\]+ $check skew" $text]} {
            stop "report_clock_skew -$check at $corner gave no skew:\n$text"
        }
        puts [string trimright "\n$corner, report_clock_skew -$check $internal"]
        puts [string trim $text \n]
    }
    tee -quiet -variable text "report_clock_latency -scenes $corner $internal -digits 1"
    if {![regexp {latency} $text]} {
        stop "report_clock_latency at $corner gave no latency:\n$text"
    }
    puts [string trimright "\n$corner, report_clock_latency $internal"]
    puts [string trim $text \n]
}

puts ""
foreach line $summary {
    puts "clock_report $level: $line"
}

# Bounds of revision 1.1 at SS, on which the slice budget's minimums rest: the
# slice's insertion, and the top's arrival at the slice pins
set bound [dict get {poe_slice {registers 248.9 "slice insertion"} poe_top {poe_slice 205.0 "arrival at the slice pins"}} $level]
lassign $bound group target what
if {![dict exists $means clk SS $group]} {
    stop "no $group arrival of clk at SS for the bound on the $what"
}
set mean [dict get $means clk SS $group]
set detail [format "%s %.1f ps at SS, bound %.1f to %.1f ps (1.1's %.1f within 10)" \
    $what $mean [expr {$target - 10}] [expr {$target + 10}] $target]
# A bound that signoff/pending lists (key clock_report/LEVEL) is a known miss
# only where the row gives the figure measured, and a listed bound that is met
# fails, since its row must go
set pending [expr {[info exists ::env(CLOCK_PENDING)] ? $::env(CLOCK_PENDING) : "signoff/pending"}]
set row ""
if {![catch {open $pending} handle]} {
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)} $line -> key] && $key eq "clock_report/$level"} {
            set row $line
        }
    }
    close $handle
}
set met [expr {abs($mean - $target) <= 10.0}]
set figure [format "%.1f ps at SS" $mean]
if {$met && $row eq ""} {
    puts "PASS clock_report: $detail"
} elseif {$met} {
    puts "FAIL clock_report: $detail, met but listed in $pending"
    exit 1
} elseif {$row eq ""} {
    puts "FAIL clock_report: $detail"
    exit 1
} elseif {[regexp "(^|\[^0-9.\])[string map {. \\.} $figure]" $row]} {
    puts "MISS clock_report: $detail (listed in $pending)"
} else {
    puts "FAIL clock_report: $detail, not as listed in $pending"
    exit 1
}
