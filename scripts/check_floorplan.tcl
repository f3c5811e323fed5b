# Floorplan and scan targets of a placed level
# openroad -exit -no_init scripts/check_floorplan.tcl, with FLOORPLAN_DB (the
# placed database) and FLOORPLAN_SETTINGS (the level's flow/LEVEL/config.mk)
# in the environment. Exits non-zero on any FAIL or on anything unreadable.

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

proc stop {message} {
    puts "FAIL check_floorplan: $message"
    exit 2
}

# Settings of the flow, from its make file
proc read_settings {file} {
    if {[catch {open $file} channel]} {
        stop "cannot read $file"
    }
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set settings {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name [regsub {\s*#.*$} $value {}]
        }
    }
    return $settings
}

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        stop "setting $name missing from $::env(FLOORPLAN_SETTINGS)"
    }
    return [dict get $settings $name]
}

foreach name {FLOORPLAN_DB FLOORPLAN_SETTINGS} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set settings [read_settings $::env(FLOORPLAN_SETTINGS)]
if {[catch {read_db $::env(FLOORPLAN_DB)} message]} {
    stop "cannot read $::env(FLOORPLAN_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no block in $::env(FLOORPLAN_DB)"
}
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# Targets of each level: utilization band at placement, chains, top signal layer
set targets {
    poe_slice {low 49 high 56 chains 8 first_bit 0 layer M6 supply M6}
    poe_top {low 30 high 60 chains 4 first_bit 32 layer M7 supply M9}
}
if {![dict exists $targets $level]} {
    stop "no targets for $level"
}
set target [dict get $targets $level]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]

set macros {}
set cell_area 0.0
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$inst isPlaced]} {
        result 0 placement "[$inst getName] is not placed"
    }
    if {[string match SDF* $name]} {
        lappend flops $inst
    } elseif {[regexp {^DFF|^DHL|^DLL} $name]} {
        lappend plain_flops $inst
    }
    if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* $name]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# Utilization: standard cells with taps over the core less the macros
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
result [expr {$utilization >= [dict get $target low] && $utilization <= [dict get $target high]}] utilization \
    [format "%.1f%% (%.0f um2 of cells over %.0f um2), band %s-%s%%" $utilization $cell_area $free \
        [dict get $target low] [dict get $target high]]

# Macros: never turned by 90 degrees, and register files with a halo free of rows
set halo [setting MACRO_HALO]
result [expr {$halo > 0}] halo_setting "MACRO_HALO $halo um"
foreach inst $macros {
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MX MY R180}}] orientation "[$inst getName] $orient"

    # The halo keeps room for the register files' pin buffers. A slice's pins
    # are reached by wire, and its edge strips hold rows for port buffers.
    if {[[$inst getMaster] getName] eq "poe_slice"} {
        continue
    }
    set box [$inst getBBox]
    set grow [expr {round($halo * $dbu) - 1}]
    set intruders 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < [$box xMax] + $grow && [$box xMin] - $grow < [$r xMax] &&
            [$r yMin] < [$box yMax] + $grow && [$box yMin] - $grow < [$r yMax]} {
            incr intruders
        }
    }
    result [expr {$intruders == 0}] keepout "[$inst getName]: $intruders rows within the $halo um halo"
}

# Edge strips: beside each slice, between it and the nearer die edge, rows
# with a tap each over the slice's whole height, and the cells on every media
# port within that strip
set slice_insts [lsearch -all -inline -exact -index 1 [lmap inst $macros {list $inst [[$inst getMaster] getName]}] poe_slice]
set die [$block getDieArea]
set taps_by_row {}
if {[llength $slice_insts]} {
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] getType] eq "CORE_WELLTAP"} {
            set c [$cell getBBox]
            dict lappend taps_by_row [$c yMin] [list [$c xMin] [$c xMax]]
        }
    }
}
foreach pair $slice_insts {
    set inst [lindex $pair 0]
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]} {
        set x0 [$die xMin]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [$die xMax]
    }
    set covered 0
    set tapless 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x0 || [$r xMax] > $x1 || [$r yMin] < [$box yMin] || [$r yMax] > [$box yMax]} {
            continue
        }
        incr covered [expr {[$r yMax] - [$r yMin]}]
        set taps 0
        if {[dict exists $taps_by_row [$r yMin]]} {
            foreach span [dict get $taps_by_row [$r yMin]] {
                if {[lindex $span 0] >= [$r xMin] && [lindex $span 1] <= [$r xMax]} {
                    incr taps
                }
            }
        }
        if {$taps == 0} {
            incr tapless
        }
    }
    # Rows cover the height less the half row that the site grid may leave at each end
    set height [expr {[$box yMax] - [$box yMin]}]
    result [expr {$covered > 0 && $height - $covered < round(0.54 * $dbu) && $tapless == 0}] edge_strip \
        [format "%s: rows over %.2f of %.2f um between %.3f and %.3f um, %d rows without a tap" \
            [$inst getName] [um $covered] [um $height] [um $x0] [um $x1] $tapless]
    set channel [string index [$inst getName] end]
    set outside 0
    set port_cells 0
    foreach bterm [$block getBTerms] {
        if {![string match "media${channel}_*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set cell [$iterm getInst]
            if {[[$cell getMaster] isBlock]} {
                continue
            }
            incr port_cells
            set c [$cell getBBox]
            if {[$c xMin] < $x0 || [$c xMax] > $x1} {
                incr outside
            }
        }
    }
    result [expr {$port_cells > 0 && $outside == 0}] strip_port_cells \
        "[$inst getName]: $port_cells cells on media${channel} ports, $outside outside the strip"
}

# Pins: side and span by level
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc pin_layer {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

set misplaced {}
set pin_count 0
set top_layer [dict get $target layer]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    set edge [edge_of $bterm]
    set box [$bterm getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set layer [pin_layer $bterm]
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
        lappend high_pins "$name ($layer)"
    }
    if {$level eq "poe_slice"} {
        set span [setting MEDIA_PIN_SPAN]
        if {[string match media_* $name]} {
            set ok [expr {$edge eq "west" && abs($y - $height / 2) <= $span / 2}]
        } else {
            set ok [expr {$edge eq "east" && $y <= $height / 2}]
        }
    } else {
        set spine_west [expr {$width / 2 - [setting TOP_SPINE_WIDTH] / 2}]
        set spine_east [expr {$width / 2 + [setting TOP_SPINE_WIDTH] / 2}]
        if {[string match fab_* $name]} {
            set ok [expr {$edge eq "north" && $x >= $spine_west && $x <= $spine_east}]
        } elseif {[regexp {^media[02]_} $name]} {
            set ok [expr {$edge eq "west"}]
        } elseif {[regexp {^media[13]_} $name]} {
            set ok [expr {$edge eq "east"}]
        } else {
            set ok [expr {$edge eq "south"}]
        }
    }
    if {!$ok} {
        lappend misplaced [format "%s (%s, %.2f, %.2f)" $name $edge $x $y]
    }
}
set detail "$pin_count pins, [llength $misplaced] off their side"
if {[llength $misplaced]} {
    append detail ": " [join [lrange $misplaced 0 9] ", "]
}
result [expr {$pin_count > 0 && [llength $misplaced] == 0}] pin_sides $detail

# Routing layers: the flow's setting, the database's and the pins
set layer_setting [setting MAX_ROUTING_LAYER]
result [expr {$layer_setting eq $top_layer}] routing_layer_setting "MAX_ROUTING_LAYER $layer_setting, limit $top_layer"
set db_layer [$block getMaxRoutingLayer]
if {$db_layer > 0} {
    set db_name [[[ord::get_db_tech] findRoutingLayer $db_layer] getName]
    result [expr {$db_name eq $top_layer}] routing_layer_database "$db_name, limit $top_layer"
}
result [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] pins above $top_layer [lrange $high_pins 0 4]"
set supply_setting [setting SUPPLY_PIN_LAYER]
result [expr {$supply_setting eq [dict get $target supply]}] supply_pin_layer "SUPPLY_PIN_LAYER $supply_setting"

# Scan: every flop a scan flop, on one of the chains from scan_in to scan_out
result [expr {[llength $plain_flops] == 0}] scan_flops "[llength $flops] scan flops, [llength $plain_flops] without scan"
set chains [setting SCAN_CHAINS]
result [expr {$chains == [dict get $target chains]}] scan_chain_setting "SCAN_CHAINS $chains"
# Loads of a net, followed through port buffers and inverters: the next scan
# flop on SI, or the scan_out port that the chain reaches
proc chain_step {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    if {$depth > 0} {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    set found [chain_step $output [expr {$depth - 1}]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

set visited [dict create]
set broken {}
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set bit [expr {[dict get $target first_bit] + $chain}]
    set expected "scan_out\[$bit\]"
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "scan_in\[$bit\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set reached none
    while {1} {
        lassign [chain_step $net 8] kind object
        if {$kind eq "port"} {
            set reached $object
            break
        }
        if {$kind ne "flop"} {
            break
        }
        if {[dict exists $visited [$object getName]]} {
            set reached loop
            break
        }
        dict set visited [$object getName] $chain
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$reached ne $expected} {
        lappend broken "chain $bit ends at $reached after $length flops"
    }
    lappend lengths $length
}
set detail "lengths $lengths"
if {[llength $broken]} {
    append detail ", " [join $broken ", "]
}
result [expr {[llength $broken] == 0}] scan_chains $detail
set missed [expr {[llength $flops] - [dict size $visited]}]
result [expr {$missed == 0 && [llength $flops] > 0}] scan_coverage "[dict size $visited] of [llength $flops] scan flops on a chain"

puts "check_floorplan $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
