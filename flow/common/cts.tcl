# Clock tree, then setup and hold repair against the propagated clock

source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/layout.tcl
source flow/common/restitch.tcl
source flow/common/clock_gates.tcl

set level $::env(LEVEL)
set out $::env(STAGE_DIR)

# The tree builder balances the registers against each hardened block's clock
# pin plus the block's max_clock_tree_path, the mean of its rise and fall. For
# the slice that is its latest register, fall edge included (277 ps at SS for
# a mean rise latency of 206 ps), which clocked the top's registers 48 ps after
# the slices' mean (run flat-t23r). Where CTS_BLOCK_LATENCY is set, this
# session reads copies of the block views whose clock tree paths give that
# figure instead. Only the tree is built on them; the repair and every later
# stage read the views themselves.
if {[info exists ::env(CTS_BLOCK_LATENCY)] && $::env(CTS_BLOCK_LATENCY) ne ""} {
    set copies {}
    foreach lib $::env(BLOCK_LIB_FILES) {
        foreach corner {SS FF} {
            set source [string map [list _SS.lib _$corner.lib] $lib]
            set handle [open $source]
            set text [read $handle]
            close $handle
            set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+("\);)}
            set count [regsub -all $pattern $text "\\1$::env(CTS_BLOCK_LATENCY)\\2$::env(CTS_BLOCK_LATENCY)\\3" text]
            if {$count != 2} {
                error "cts: $count clock tree paths in $source, not a min and a max"
            }
            set handle [open $out/[file tail $source] w]
            puts -nonewline $handle $text
            close $handle
        }
        lappend copies $out/[file tail $lib]
    }
    set ::env(BLOCK_LIB_FILES) $copies
    puts "block clock tree paths at $::env(CTS_BLOCK_LATENCY) ps for the tree: $copies"
}

poe_read_corners
read_db build/$level/place/3_place.odb
poe_read_sdc $::env(SDC_FUNC)
poe_set_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Clock wires are routed on M4 and above, so the stock clock estimate of M2's
# resistance would overstate the insertion delay.
set_wire_rc -clock -layer M5

# Register-file clock pins off the tree
# Left on, the tree builder gives the macros a tree of their own that reaches
# them well before the registers. After the tree they get buffers of their own
# beside the nearest register leaf (clock_gates.tcl).
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [poe_macros] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] in {rclk wclk}} {
            lappend macro_clocks $iterm
            $iterm disconnect
        }
    }
}
puts "macro clock pins off the tree: [llength $macro_clocks]"

# Clock gates split among their registers (clock_gates.tcl), and legal again.
# The tree is then built on the clock port's net alone, so the gated nets stay
# as the split left them, a gate driving its registers directly.
set tree_nets {}
if {$::env(CTS_GATE_SINKS) > 0} {
    poe_split_clock_gates $::env(CTS_GATE_SINKS) $::env(CTS_GATE_SPAN)
    detailed_placement
    set tree_nets [list -clk_nets [[[$block findBTerm clk] getNet] getName]]
}

# Tree
repair_clock_inverters
# No dummy loads: they only trim skew and cost cells against the limit
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) -dont_use_dummy_load {*}$tree_nets

# Leaves of the free-running tree: buffers that drive register clock pins and
# are reached from the clock port through buffers alone, so never behind a
# clock gate
proc poe_free_leaf {inst} {
    while {[string match BUF* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks && [poe_free_leaf $inst]} {
        lappend leaves [list $inst $net]
    }
}
puts "free register leaves: [llength $leaves]"

# Long leaves split at the widest gap between their registers, along the
# leaf's longer side. The smaller half joins the nearest other leaf if that one
# then stays within the span, or else gets a buffer of the leaf's master on
# the leaf's parent net, at the half's centre.
proc poe_leaf_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y $iterm]
        }
    }
    return $points
}

proc poe_span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [poe_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

if {$::env(CTS_LEAF_SPAN) ne ""} {
    set split 0
    foreach leaf $leaves {
        lassign $leaf inst net
        set points [poe_leaf_points $net]
        set span [poe_span $points]
        if {$span <= $::env(CTS_LEAF_SPAN)} {
            continue
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set points [lsort -integer -index $axis $points]
        set cut 1
        set widest -1
        for {set i 1} {$i < [llength $points]} {incr i} {
            set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
        set far [lrange $points $cut end]
        if {[llength $far] > [llength $points] / 2} {
            set far [lrange $points 0 [expr {$cut - 1}]]
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 0}]] / [llength $far]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / [llength $far]}]

        set target ""
        set best_distance 0
        foreach other $leaves {
            if {[lindex $other 1] eq $net} {
                continue
            }
            lassign [[lindex $other 0] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$target eq "" || $distance < $best_distance} {
                set target [lindex $other 1]
                set best_distance $distance
            }
        }
        if {$target ne "" && [poe_span [concat [poe_leaf_points $target] $far]] <= $::env(CTS_LEAF_SPAN)} {
            set to [$target getName]
        } else {
            set buffer [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
            set target [odb::dbNet_create $block [$net getName]_split]
            $target setSigType [$net getSigType]
            [$buffer findITerm A] connect [[$inst findITerm A] getNet]
            [$buffer findITerm Y] connect $target
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend leaves [list $buffer $target]
            set to "new leaf [$buffer getName]"
        }
        foreach point $far {
            [lindex $point 2] disconnect
            [lindex $point 2] connect $target
        }
        puts [format "%s: %.1f um, %d of %d registers to %s" [$net getName] $span [llength $far] [llength $points] $to]
        incr split
    }
    puts "leaves split: $split"
}

poe_macro_clock_leaves $macro_clocks $leaves [lindex $::env(CTS_BUFFERS) 0] $::env(MACRO_HALO)

# Legal placement of the tree
detailed_placement
estimate_parasitics -placement

# Port delays against the built tree
poe_read_sdc_built $::env(SDC_FUNC)
estimate_parasitics -placement

# Chains again, a clock leaf at a time, now that the leaves are known
puts "scan chains by leaf: [scan_restitch $::env(SCAN_CHAINS) scan_in scan_out $::env(SCAN_FIRST_BIT)]"
detailed_placement
estimate_parasitics -placement
report_clock_skew
puts [format "before repair: setup %.1f ps, hold SS %.1f ps, hold FF %.1f ps, cells %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [poe_slack min SS] [poe_slack min FF] [poe_cells]]

# Repair here, or in a session of its own where the level asks for it
# (CTS_REPAIR_SESSION = fresh): in the session that built the top's tree,
# repair_design stopped with a segmentation fault in findFlatDbNet (run t23),
# and on the same database read afresh it ran through.
if {$::env(CTS_REPAIR_SESSION) eq "fresh"} {
    poe_finish $out/4_tree.odb
} else {
    source flow/common/cts_repair.tcl
}
