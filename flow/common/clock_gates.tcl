# Clock gates and register-file clock pins around the tree builder
#
# The tree builder gives every gated clock net a subtree of its own and then
# clocks the gate earlier by that subtree's delay, so a gate's enable, which
# comes from a register clocked at the leaves, loses 75 to 150 ps (route r2,
# runs/slice_route.rst). Here each gate is split by location into clones that
# drive one compact group of registers directly, each clone sits among its
# group, and the tree is then built on the clock port's net alone, so that the
# gated nets get no subtree and the gates are clocked with the leaves.

# Sinks of a net as {iterm x y}, at each instance's centre
proc poe_sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# Groups of at most max_sinks points, none wider or taller than span (dbu):
# split at the median of the longer side until both hold
proc poe_split_points {points max_sinks span} {
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= 1 || ([llength $points] <= $max_sinks && $dx <= $span && $dy <= $span)} {
        return [list $points]
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [poe_split_points [lrange $sorted 0 $half-1] $max_sinks $span] \
        [poe_split_points [lrange $sorted $half end] $max_sinks $span]]
}

# The gate cell for a group: the smallest that drives it at the specification's
# clock slew, by sink count (register clock pins and their wires, TT)
proc poe_gate_master {count} {
    foreach {limit name} {4 ICGx2 8 ICGx3 12 ICGx4} {
        if {$count <= $limit} {
            return ${name}_ASAP7_75t_L
        }
    }
    return ICGx5_ASAP7_75t_L
}

# Split every clock gate; returns the gated nets and prints a line a gate
proc poe_split_clock_gates {max_sinks span_um} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set span [poe_dbu $span_um]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set before [llength $gates]
    set after 0
    set gated_nets {}
    foreach gate $gates {
        set name [$gate getName]
        set net [[$gate findITerm GCLK] getNet]
        set groups [poe_split_points [poe_sink_points $net] $max_sinks $span]
        set index 0
        foreach group $groups {
            set count [llength $group]
            set master [$db findMaster [poe_gate_master $count]]
            if {$index == 0} {
                set clone $gate
                set clone_net $net
                $gate swapMaster $master
            } else {
                set clone [odb::dbInst_create $block $master ${name}_split$index]
                set clone_net [odb::dbNet_create $block [$net getName]_split$index]
                $clone_net setSigType [$net getSigType]
                foreach pin {CLK ENA} {
                    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$clone findITerm GCLK] connect $clone_net
                foreach point $group {
                    set iterm [lindex $point 0]
                    $iterm disconnect
                    $iterm connect $clone_net
                }
            }
            # The test enable comes from the scan-enable net of the group's
            # own registers. On the gate's net, the clones put 177 loads on one
            # buffer across 47 x 82 um, 544 ps of slew at SS once routed, which
            # repair never saw because scan_en is held as a constant.
            set local [[[lindex $group 0 0] getInst] findITerm SE]
            if {$local ne "NULL" && [$local getNet] ne "NULL"} {
                set enable [$local getNet]
            } else {
                set enable [[$gate findITerm SE] getNet]
            }
            [$clone findITerm SE] disconnect
            [$clone findITerm SE] connect $enable

            # Among its group, left for detailed placement to legalize
            set x [expr {round([tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / double($count))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / double($count))}]
            $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $clone setPlacementStatus PLACED
            lappend gated_nets $clone_net
            incr index
        }
        incr after [llength $groups]
    }
    puts "clock gates: $before split into $after, at most $max_sinks registers and $span_um um a side"
    return $gated_nets
}

# Each register file's clock pins on a buffer of their own, placed beside the
# pins and driven from the net that feeds the nearest free-running register
# leaf, so that the pins are clocked at the leaves' level. Hung on a register
# leaf itself, a file's two clock pins (25 fF each) broke the specification's
# clock slew (80.8 ps at TT, sign-off so3). pins: the disconnected clock pins;
# leaves: {buffer net} of the free-running register leaves.
proc poe_macro_clock_leaves {pins leaves master_name halo_um} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "cts: no cell $master_name"
    }
    set by_macro {}
    foreach iterm $pins {
        dict lappend by_macro [[$iterm getInst] getName] $iterm
    }
    set index 0
    dict for {name iterms} $by_macro {
        set macro [[lindex $iterms 0] getInst]
        set xs {}
        set ys {}
        foreach iterm $iterms {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [lindex $leaf 0]
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "cts: no register leaf for $name"
        }
        set parent [[$best findITerm A] getNet]
        set buffer [odb::dbInst_create $block $master regfile_clkbuf_$index]
        set net [odb::dbNet_create $block regfile_clknet_$index]
        $net setSigType [$parent getSigType]
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        # Outside the halo, on the pins' side of the file
        set box [$macro getBBox]
        set halo [poe_dbu $halo_um]
        if {$x < ([$box xMin] + [$box xMax]) / 2} {
            set bx [expr {[$box xMin] - $halo - [$master getWidth]}]
        } else {
            set bx [expr {[$box xMax] + $halo}]
        }
        $buffer setLocation $bx [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "%s: clock pins on regfile_clkbuf_%d, fed beside leaf %s %.1f um away" \
            $name $index [$best getName] [poe_um $best_distance]]
        incr index
    }
}
