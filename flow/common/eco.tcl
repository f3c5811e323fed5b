# Timing ECO on the routed level: repair against the extracted wires, then
# route again only the nets whose pins moved or changed. ECO_SOURCE names the
# database and wires that a round starts from: the routing stage's, or an
# earlier round's.

source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/layout.tcl

set level $::env(LEVEL)
set out $::env(STAGE_DIR)

poe_read_corners
read_db build/$level/$::env(ECO_SOURCE).odb
poe_read_sdc_built $::env(SDC_FUNC)
poe_set_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)

# The source's extracted wires
foreach corner {SS FF} {
    read_spef -corner $corner build/$level/$::env(ECO_SOURCE).spef
}
puts [format "routed: setup %.1f ps, TNS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [poe_slack min SS] [poe_slack min FF]]

# Every instance's master and place, to find what the repair touched
proc poe_instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [poe_instance_states]

# Max-slew violations on the extracted wires
proc poe_slew_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != [regexp -all {\(VIOLATED\)} $text]} {
        error "eco: slew report lines not read"
    }
    return $pins
}

# A net that breaks the slew limit on its routed wires gets a buffer for each
# group of up to 24 neighbouring loads. Global-route estimates, from which
# repair_design works, read 108 ps at the far end of such a net (57 loads,
# run s2) where its routed wires gave 343 ps, so repair_design alone leaves
# it. A group that spans more than 60 um is cut at its widest gap, and a
# group more than 60 um from the driver gets its buffer half way, so that a
# long net is cut as well (the top's close_tag nets, an INVx1 over 97 um).
# A group of up to four loads within 20 um of the driver stays on its net.
proc poe_load_groups {loads axis} {
    set values [lmap load $loads {lindex $load $axis}]
    set span [expr {[lindex $values end] - [lindex $values 0]}]
    if {[llength $loads] < 2 || $span <= 60.0} {
        return [list $loads]
    }
    set cut 1
    set widest 0.0
    for {set i 1} {$i < [llength $values]} {incr i} {
        set gap [expr {[lindex $values $i] - [lindex $values $i-1]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    return [concat [poe_load_groups [lrange $loads 0 $cut-1] $axis] [poe_load_groups [lrange $loads $cut end] $axis]]
}

proc poe_split_slew_nets {cell} {
    set nets {}
    foreach pin [poe_slew_violators] {
        dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
    set added 0
    foreach name [lsort [dict keys $nets]] {
        set net [get_nets $name]
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL" || [llength $drivers] != 1} {
            puts "eco: $name over its slew limit, not a signal net with one driver pin, left to repair_design"
            continue
        }
        lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found x y
        set driver_x [poe_um $x]
        set driver_y [poe_um $y]
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend loads [list $pin [poe_um $x] [poe_um $y]]
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -real -index $axis $loads]
        set count [expr {max(2, int(ceil([llength $loads] / 24.0)))}]
        set size [expr {int(ceil([llength $loads] / double($count)))}]
        set groups {}
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            lappend groups {*}[poe_load_groups [lrange $loads $first [expr {$first + $size - 1}]] $axis]
        }
        set buffered 0
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
            if {[llength $group] <= 4 && $distance <= 20.0} {
                continue
            }
            if {$distance > 60.0} {
                set x [expr {($x + $driver_x) / 2}]
                set y [expr {($y + $driver_y) / 2}]
            }
            insert_buffer -buffer_cell $cell -net $net -load_pins [lmap load $group {lindex $load 0}] \
                -location [list $x $y] -buffer_name eco_slew -net_name eco_slew
            incr added
            incr buffered
        }
        puts "eco: $name over its slew limit, [llength $loads] loads in [llength $groups] groups, $buffered buffered"
    }
    return $added
}
puts "eco: [poe_split_slew_nets BUFx6f_ASAP7_75t_L] buffers added on nets over their slew limit"

# Repair on the extracted wires. New and resized cells move, the rest stay.
# The setup repair can stop on a net whose kept global route it cannot
# follow (RSZ-0074, at net4293 in run r11 and in t17-e2a; removing no buffers,
# adding none, or leaving the net untouched did not avoid it). Such nets go
# into the stage's list, and the next attempt has the incremental router route
# them again first: a pin taken off and put back marks the net as changed.
if {[file exists $out/no_route_tree.txt]} {
    global_route -start_incremental
    foreach name [lsort -unique [split [string trim [read [open $out/no_route_tree.txt]]] "\n"]] {
        set net [[ord::get_db_block] findNet $name]
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        puts "eco: $name routed globally again"
    }
    global_route -end_incremental
}
global_route -start_incremental
repair_design
# No gate's inputs are swapped. A swap leaves the extracted wires naming the
# old pins, so the round's own timer loses the moved pin's wire (run t20-e2a:
# one swap read 47.4 ps through its gate, and 133.5 ps once routed). Sizing
# and buffering keep the pins and read true on the same wires.
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
# Hold buffers stay LVT, the slow flavour
set_dont_use *_ASAP7_75t_SL
poe_free_scan_enable
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
poe_hold_scan_enable
global_connect
set block [ord::get_db_block]
set locked {}
set placed_anew {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend placed_anew $inst
    }
}

# A new or resized cell abutting a routed one can leave that cell's pin with
# no access point (DRT-1231, which ends the run), so each keeps a site clear
# on both sides.
if {[llength $placed_anew]} {
    set_placement_padding -instances [get_cells [lmap inst $placed_anew {$inst getName}]] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set after [poe_instance_states]

# Nets on any new, resized or moved cell lose their wires and are routed again
set touched {}
set changed {}
set changed_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    lappend changed [$inst getBBox]
    dict set changed_names $name 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
# A net that an earlier round split off before its incremental global route,
# on a buffer that legalization left in place, got no route at all
# (eco_slew5805 in run t22-e1). The incremental router takes up neither a pin
# put back nor a moved driver on such a net, only a net created in its
# session, so the net is made again with the same name and pins.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set moved 0
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_names [[$iterm getInst] getName]]} {
                set moved 1
            }
        }
        if {!$moved && ![llength [$net getGuides]] && ![llength [$net getBTerms]] && [$net getSigType] eq "SIGNAL"} {
            set name [$net getName]
            set iterms [$net getITerms]
            foreach iterm $iterms {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
            set net [odb::dbNet_create $block $name]
            foreach iterm $iterms {
                $iterm connect $net
            }
            incr unrouted
        }
        dict set touched [$net getName] $net
    }
}
puts "eco: $unrouted nets without any route made again for the global router"
# The nets of every cell within 2 um of a changed one are opened too, so that
# the router can reach pins whose access a new neighbour changed.
set reach [poe_dbu 2.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach near $changed {
        if {[$box xMin] <= [$near xMax] + $reach && [$box xMax] >= [$near xMin] - $reach
                && [$box yMin] <= [$near yMax] + $reach && [$box yMax] >= [$near yMin] - $reach} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    dict set touched [$net getName] $net
                }
            }
            break
        }
    }
}
# Pins that an earlier attempt's router found no access point for (DRT-1231,
# which ends the run; the stage's rule then starts it again). The nets of
# cells near such a pin, and those globally routed over it on M1 to M3, are
# opened too.
set no_access {}
if {[file exists $out/no_access.txt]} {
    set no_access [lsort -unique [split [string trim [read [open $out/no_access.txt]]] "\n"]]
}
foreach pin $no_access {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set opened 0
    foreach near [$block getInsts] {
        set nb [$near getBBox]
        if {[[$near getMaster] isBlock] || [$nb xMin] > $x1 || [$nb xMax] < $x0 || [$nb yMin] > $y1 || [$nb yMax] < $y0} {
            continue
        }
        foreach iterm [$near getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
                incr opened
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach guide [$net getGuides] {
            set gb [$guide getBox]
            if {[[$guide getLayer] getName] in {M1 M2 M3} && [$gb xMin] <= $x1 && [$gb xMax] >= $x0
                    && [$gb yMin] <= $y1 && [$gb yMax] >= $y0} {
                dict set touched [$net getName] $net
                incr opened
                break
            }
        }
    }
    puts "eco: pin $pin without access point before, $opened nets opened around it"
}
# The last attempt (ECO_REROUTE = all) opens every net and keeps the global
# route's guides of those not touched, so that pin access is found afresh for
# every pin
if {$::env(ECO_REROUTE) eq "all"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
    puts "eco: every net opened"
} elseif {$::env(ECO_REROUTE) ne "changed"} {
    error "eco: ECO_REROUTE is $::env(ECO_REROUTE), not changed or all"
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt

# Detailed route of the opened nets. With none opened the source's wires stand
# as they are: the router would otherwise work over the whole routed level
# again (more than 100 CPU minutes on the slice) for no change.
if {[dict size $touched]} {
    set violations [poe_detailed_route $out]
} else {
    set metrics [open build/$level/[file dirname $::env(ECO_SOURCE)]/metrics.txt]
    if {![regexp -line {^drc (\d+)$} [read $metrics] -> violations]} {
        error "eco: no routing violation count in the source's metrics"
    }
    close $metrics
    puts "eco: no net opened, the source's $violations routing violations stand"
}

poe_check_constrained
poe_check_supplies
poe_check_legal
poe_finish $out/5_eco.odb

poe_extract $out/5_eco.spef

# Reports on the round's own wires
foreach corner {SS FF} {
    read_spef -corner $corner $out/5_eco.spef
}
set slew_pins [llength [poe_slew_violators]]
puts "eco: $slew_pins pins over their slew limit on the extracted wires"
poe_write_reports $out/reports.txt
poe_write_metrics $out/metrics.txt [list "drc $violations" "eco_nets [dict size $touched]" "slew_violations $slew_pins"]
