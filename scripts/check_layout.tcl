# Layout targets of a routed level
# openroad -exit -no_init scripts/check_layout.tcl, with LAYOUT_DB (the routed
# or final database) and LAYOUT_LEVEL (poe_slice or poe_top) in the
# environment. Exits non-zero on any FAIL or on anything unreadable.

set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# A target that signoff/pending lists (key check_layout/NAME) is a known miss:
# it still prints, and a listed target that is met fails, since its row must go
proc target {ok name detail} {
    global failures
    set listed 0
    if {![catch {open signoff/pending} handle]} {
        foreach line [split [read $handle] "\n"] {
            if {[lindex $line 0] eq "check_layout/$name"} {
                set listed 1
            }
        }
        close $handle
    }
    if {$ok && !$listed} {
        puts "PASS $name: $detail"
    } elseif {!$ok && $listed} {
        puts "MISS $name: $detail (listed in signoff/pending)"
    } elseif {$ok} {
        puts "FAIL $name: $detail, met but listed in signoff/pending"
        incr failures
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc stop {message} {
    puts "FAIL check_layout: $message"
    exit 2
}

foreach name {LAYOUT_DB LAYOUT_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(LAYOUT_LEVEL)
if {$level ni {poe_slice poe_top}} {
    stop "no targets for $level"
}
if {![file readable $::env(LAYOUT_DB)]} {
    stop "cannot read $::env(LAYOUT_DB)"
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
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Cells by kind
# Taps count as cell area but not as cells of a threshold flavour, since they
# carry no logic and are never swapped.
set macros {}
set slices {}
set logic {}
set cell_area 0.0
set flavours {L 0 R 0 SL 0}
set hold_flavours {L 0 R 0 SL 0}
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        if {$name eq "poe_slice"} {
            lappend slices $inst
        }
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        continue
    }
    lappend logic $inst
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
        if {[string match hold* [$inst getName]]} {
            dict incr hold_flavours $flavour
        }
    } else {
        lappend unnamed $name
    }
}

# Routing: the targets are set for the end of routing
set nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set detail "[llength $unrouted] of $nets signal nets without wires"
if {[llength $unrouted]} {
    append detail " ([lrange $unrouted 0 2] ...)"
}
result [expr {$nets > 0 && [llength $unrouted] == 0}] routed $detail

# Threshold flavours
set cells [llength $logic]
set slvt [dict get $flavours SL]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result [expr {$cells > 0 && $share <= 32.0}] slvt_share \
    [format "%.1f%% (%d SLVT, %d RVT, %d LVT of %d cells, taps, fill and decap left out), limit 32%%" \
        $share $slvt [dict get $flavours R] [dict get $flavours L] $cells]
# Hold repair adds LVT buffers; a later setup repair may swap one that lies
# on a failing setup path
puts [format "INFO hold_buffers: %d SLVT, %d RVT, %d LVT" \
    [dict get $hold_flavours SL] [dict get $hold_flavours R] [dict get $hold_flavours L]]
set detail "[llength $unnamed] cells of no ASAP7 threshold flavour"
if {[llength $unnamed]} {
    append detail " ([lrange [lsort -unique $unnamed] 0 4])"
}
result [expr {[llength $unnamed] == 0}] flavour_names $detail

# Utilization: standard cells with taps over the core less the macros
set core [$block getCoreArea]
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
        set macro_area [expr {$macro_area + [um $dx] * [um $dy]}]
    }
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
if {$free <= 0} {
    stop "no core area outside the macros"
}
set utilization [expr {100.0 * $cell_area / $free}]
set detail [format "%.1f%% (%.0f um2 of cells over %.0f um2)" $utilization $cell_area $free]
if {$level eq "poe_slice"} {
    result [expr {$utilization >= 53.0 && $utilization <= 59.0}] utilization "$detail, band 53-59%"
} else {
    puts "INFO utilization: $detail"
}

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
set detail [format "%.2f x %.2f um, width over height %.4f" $width $height $ratio]
if {$level eq "poe_top"} {
    result [expr {abs($ratio / 1.25 - 1.0) <= 0.005}] outline "$detail, target 1.25 within 0.5%"
} else {
    puts "INFO outline: $detail"
}

# Area targets of revision 1.1: a slice at least 12% below release 1.0's
# 122.688 x 110.160 um, a die of at most 56,500 um2
set area [expr {$width * $height}]
if {$level eq "poe_top"} {
    target [expr {$area <= 56500.0}] die_area [format "%.0f um2, target at most 56500 um2" $area]
} else {
    set limit [expr {0.88 * 122.688 * 110.160}]
    target [expr {$area <= $limit}] slice_area [format "%.0f um2, target at most %.0f um2" $area $limit]
}

if {$level ne "poe_top"} {
    puts "check_layout $level: $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# Channels between the slices
# A pair that faces across the die's north-south axis has the spine between
# them, which is no plain channel as long as it holds logic. Every other gap
# between facing slice edges is a channel.
if {[llength $slices] != 4} {
    result 0 slices "[llength $slices] poe_slice instances, 4 expected"
    puts "check_layout $level: $failures failed"
    exit 1
}

set spine_cells {}
foreach inst $logic {
    lappend spine_cells [$inst getBBox]
}
foreach inst $macros {
    if {$inst ni $slices} {
        lappend spine_cells [$inst getBBox]
    }
}
set axis [expr {([$die xMin] + [$die xMax]) / 2}]

# Distance from a slice's east or west edge to the nearest spine cell level with it
proc spine_distance {slice side} {
    global spine_cells
    set box [$slice getBBox]
    set nearest ""
    foreach cell $spine_cells {
        if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
            continue
        }
        if {$side eq "east" && [$cell xMin] >= [$box xMax]} {
            set distance [expr {[$cell xMin] - [$box xMax]}]
        } elseif {$side eq "west" && [$cell xMax] <= [$box xMin]} {
            set distance [expr {[$box xMin] - [$cell xMax]}]
        } else {
            continue
        }
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

foreach first $slices {
    foreach second $slices {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set pair "[$first getName]-[$second getName]"
        set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$x_overlap > 0 && $y_overlap > 0} {
            result 0 channel "$pair overlap"
        } elseif {$x_overlap > 0} {
            set gap [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
            result [expr {$gap <= 10.0}] channel [format "%s %.2f um north-south, limit 10 um" $pair $gap]
        } elseif {$y_overlap > 0} {
            if {[$a xMax] <= [$b xMin]} {
                set west $first
                set east $second
            } else {
                set west $second
                set east $first
            }
            set west_edge [[$west getBBox] xMax]
            set east_edge [[$east getBBox] xMin]
            set gap [um [expr {$east_edge - $west_edge}]]
            set from_west [spine_distance $west east]
            set from_east [spine_distance $east west]
            set spine [expr {$west_edge < $axis && $axis < $east_edge && $from_west ne "" && $from_east ne ""}]
            if {$spine} {
                set spine [expr {[um $from_west] < $gap && [um $from_east] < $gap}]
            }
            if {$spine} {
                puts [format "INFO spine %s: %.2f um, logic %.2f um from %s and %.2f um from %s" $pair $gap \
                    [um $from_west] [$west getName] [um $from_east] [$east getName]]
            } else {
                result [expr {$gap <= 10.0}] channel [format "%s %.2f um east-west, limit 10 um" $pair $gap]
            }
        }
    }
}

# Supply feed points of the static-drop check
# Each point of the feed file must lie on an M9 strap of its own net, which
# keeps the file from going stale when the die or the grid changes.
set feed_file [expr {[info exists ::env(FEED_TOML)] ? $::env(FEED_TOML) : "signoff/poe_top.feed.toml"}]
if {[catch {open $feed_file} handle]} {
    stop "cannot read $feed_file"
}
set feed_text [read $handle]
close $handle
foreach name {VDD VSS} {
    if {![regexp "sources\\.$name = \\\[(.*?)\\n\\\]" $feed_text -> body]} {
        stop "$feed_file has no sources.$name"
    }
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
    set points 0
    set off {}
    foreach line [split [string trim $body] \n] {
        if {![regexp {^\s*\["M9", ([-0-9.]+), ([-0-9.]+)\],?\s*$} $line -> x y]} {
            stop "$feed_file: unread line in sources.$name: $line"
        }
        incr points
        set found 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set found 1
                break
            }
        }
        if {!$found} {
            lappend off "($x, $y)"
        }
    }
    result [expr {$points > 0 && ![llength $off]}] feed_points \
        "$name: [expr {$points - [llength $off]}] of $points points on its [llength $straps] M9 straps[expr {[llength $off] ? ", off: [lrange $off 0 2]" : ""}]"
}


# Pins against release 1.1's table: the same signal ports, each with exactly
# one shape, on the same layer and rectangle, and the same direction
set pin_file [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "flow/poe_top/pins_1.1.tsv"}]
if {[catch {open $pin_file} handle]} {
    stop "cannot read $pin_file"
}
set table {}
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7} {
        stop "$pin_file: unread line: $line"
    }
    lassign $fields name direction layer x0 y0 x1 y1
    dict set table $name [list $direction $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
}
close $handle
if {![dict size $table]} {
    stop "$pin_file lists no pins"
}
set differ {}
set same 0
set seen {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    dict set seen $name 1
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict exists $table $name]} {
        lappend differ "$name (not in the table)"
    } elseif {[llength $shapes] != 1 || [lindex $shapes 0] ne [lrange [dict get $table $name] 1 end]
              || [$bterm getIoType] ne [lindex [dict get $table $name] 0]} {
        lappend differ "$name ([$bterm getIoType] $shapes)"
    } else {
        incr same
    }
}
foreach name [dict keys $table] {
    if {![dict exists $seen $name]} {
        lappend differ "$name (no such port)"
    }
}
result [expr {$same > 0 && ![llength $differ]}] top_pins \
    "$same of [dict size $table] pins as in $pin_file[expr {[llength $differ] ? ", [llength $differ] differ: [lrange $differ 0 2]" : ""}]"
puts "check_layout $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
