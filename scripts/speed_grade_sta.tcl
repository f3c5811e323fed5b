# Where a level's routed database fails a speed grade, and what the kit's SLVT
# cells give on its failing paths: an STA session at one corner, nothing saved.
# openroad -exit -no_init -no_splash -threads N scripts/speed_grade_sta.tcl
# Environment: SG_LEVEL (poe_slice or poe_top), SG_DB, SG_SPEF, SG_CORNER (SS,
# TT or FF), SG_OUT (a folder), SPEED_GRADE (read by the SDC), PLATFORM_DIR;
# SG_SLICE_LIB (the slice's timing view of the corner) for poe_top; SG_ROUNDS
# (SLVT trial rounds, default 3; 0 leaves the trial out); SG_SWAPS (a file of
# instance names to make SLVT first, as a TT session repeats an SS trial).
# Writes SG_OUT/summary.txt, SG_OUT/paths.txt and SG_OUT/swaps.txt; exits
# non-zero on anything it cannot read or time.

proc stop {message} {
    puts "FAIL speed_grade_sta: $message"
    exit 2
}

foreach name {SG_LEVEL SG_DB SG_SPEF SG_CORNER SG_OUT SPEED_GRADE PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(SG_LEVEL)
set corner $::env(SG_CORNER)
if {$level ni {poe_slice poe_top}} {
    stop "unknown level $level"
}
if {$corner ni {SS TT FF}} {
    stop "unknown corner $corner"
}
set rounds [expr {[info exists ::env(SG_ROUNDS)] ? $::env(SG_ROUNDS) : 3}]
set platform $::env(PLATFORM_DIR)
set out $::env(SG_OUT)
file mkdir $out
set sdc constraints/${level}_func.sdc
foreach file [list $::env(SG_DB) $::env(SG_SPEF) $sdc] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# The one file that a pattern names
proc one_file {pattern} {
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        stop "expected one file for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}
# The database carries the technology, the LVT cells, the register files and
# at the top the slice's abstract; the SLVT cells' LEF joins it.
if {[catch {read_db $::env(SG_DB)} message]} {
    stop "cannot read $::env(SG_DB): $message"
}
if {[[ord::get_db_block] getName] ne $level} {
    stop "$::env(SG_DB) holds [[ord::get_db_block] getName], not $level"
}
read_lef [one_file $platform/lef/asap7sc7p5t_28_SL_1x_*.lef]
# The standard cells' Liberty comes first: the first one read sets the units
# (ps), and the register files' is in ns.
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [one_file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "poe_top"} {
    if {![info exists ::env(SG_SLICE_LIB)] || ![file readable $::env(SG_SLICE_LIB)]} {
        stop "SG_SLICE_LIB is not set or not readable"
    }
    read_liberty $::env(SG_SLICE_LIB)
}
read_spef $::env(SG_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [sta::time_sta_ui [[lindex [all_clocks] 0] period]]

set summary [open $out/summary.txt w]
proc say {text} {
    puts $text
    puts $::summary $text
}
say "$level at SPEED_GRADE $::env(SPEED_GRADE) (period $period ps), corner $corner, func"
say "database $::env(SG_DB)"
say "parasitics $::env(SG_SPEF)"

# Instance of a pin, and the unit (first name component) of a register
proc unit_of {pin} {
    set name [get_full_name [$pin instance]]
    regsub {^\\} $name {} name
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return "(no unit)"
}

proc kind_of {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return port
    }
    set cell [get_property [$pin instance] ref_name]
    if {[string match fakeregfile* $cell]} {
        return regfile
    }
    if {[string match ICG* $cell]} {
        return "clock gate"
    }
    if {$cell eq "poe_slice"} {
        return slice
    }
    return reg
}

# Failing endpoints, by unit and by group (start kind to end kind)
proc failing {} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    return $paths
}

proc tally {title paths} {
    set by_unit {}
    set by_group {}
    foreach path $paths {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        set slack [get_property $path slack]
        set unit [expr {[sta::Pin_is_top_level_port $end] ? "(output port)" : [unit_of $end]}]
        set group "[kind_of $start] to [kind_of $end]"
        foreach {table key} [list by_unit $unit by_group $group] {
            if {![dict exists [set $table] $key]} {
                dict set $table $key [list 0 0.0 0.0]
            }
            lassign [dict get [set $table] $key] count tns wns
            dict set $table $key [list [incr count] [expr {$tns + $slack}] [expr {min($wns, $slack)}]]
        }
    }
    say "$title"
    foreach {name table} [list unit $by_unit group $by_group] {
        say [format "  %-34s %9s %12s %10s" "by $name" endpoints "TNS (ps)" "WNS (ps)"]
        foreach key [lsort [dict keys $table]] {
            lassign [dict get $table $key] count tns wns
            say [format "  %-34s %9d %12.1f %10.1f" $key $count $tns $wns]
        }
    }
}

# Standard cells of the data path of a path that are LVT and have an SLVT
# twin, from the startpoint up to the endpoint's cell: the clock network
# before the startpoint is left out, and flops and clock gates stay LVT as the
# plan's Vt mix has them
proc lvt_cells {path} {
    set found {}
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    # The endpoint's cell (the capturing register or clock gate) is left out:
    # its flavour moves the capturing clock and setup time, not the data.
    foreach point [lrange [get_property $path points] 0 end-1] {
        set pin [get_property $point pin]
        if {!$data} {
            set data [expr {[get_full_name $pin] eq $start}]
        }
        if {!$data || [sta::Pin_is_top_level_port $pin]} {
            continue
        }
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} {
            continue
        }
        if {[regexp {^(.*_ASAP7_75t_)L$} $cell -> stem] && [get_lib_cells -quiet */${stem}SL] ne ""} {
            dict set found [get_full_name $inst] ${stem}SL
        }
    }
    if {!$data} {
        stop "the points of a path to [get_full_name [get_property $path endpoint]] miss its startpoint $start"
    }
    return $found
}

proc figures {title} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    # before the path query, which a later query would end
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set paths [failing]
    set cells 0
    set slvt 0
    foreach inst [get_cells *] {
        set cell [get_property $inst ref_name]
        if {[regexp {_ASAP7_75t_(L|SL)$} $cell -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            incr cells
            if {$flavour eq "SL"} {
                incr slvt
            }
        }
    }
    say [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints; hold WNS %.1f ps; SLVT %d of %d standard cells (%.2f%%)" \
        $title $wns $tns [llength $paths] $hold $slvt $cells [expr {100.0 * $slvt / $cells}]]
    return $paths
}

set swapped {}
proc swap {cells} {
    foreach {name master} $cells {
        if {[dict exists $::swapped $name]} {
            continue
        }
        set inst [sta::find_instance $name]
        if {$inst eq "NULL" || $inst eq ""} {
            stop "no instance $name"
        }
        replace_cell $inst $master
        dict set ::swapped $name $master
    }
}

if {[info exists ::env(SG_SWAPS)] && $::env(SG_SWAPS) ne ""} {
    set handle [open $::env(SG_SWAPS)]
    set listed {}
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            lappend listed {*}$line
        }
    }
    close $handle
    if {![llength $listed]} {
        stop "no swaps in $::env(SG_SWAPS)"
    }
    say "listed swaps: [expr {[llength $listed] / 2}] from $::env(SG_SWAPS)"
    report_power > $out/power_before.txt
    swap $listed
    report_power > $out/power_after.txt
    set rounds 0
}

# A path query ends the paths of the one before it, so each round takes its
# LVT cells from its failing paths before the path report.
proc cells_of {paths} {
    set cells {}
    foreach path $paths {
        set cells [dict merge $cells [lvt_cells $path]]
    }
    return $cells
}

set state [expr {[info exists listed] ? "with the listed swaps" : "as routed"}]
set paths [figures $state]
tally "failing endpoints $state" $paths
set cells [cells_of $paths]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {input_pin} -digits 1 > $out/paths.txt

# SLVT trial: each round makes every LVT cell on the worst path to each failing
# endpoint SLVT, on the routed wires as they are (no resizing, no new routing)
for {set round 1} {$round <= $rounds} {incr round} {
    if {![dict size $cells]} {
        say "trial round $round: no LVT cell left on a failing path"
        break
    }
    swap $cells
    set paths [figures "trial round $round, [dict size $swapped] cells SLVT"]
    if {$round == $rounds || ![llength $paths]} {
        tally "failing endpoints after the trial" $paths
        break
    }
    set cells [cells_of $paths]
}
if {$rounds > 0} {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {input_pin} -digits 1 > $out/paths_trial.txt
}
set handle [open $out/swaps.txt w]
dict for {name master} $swapped {
    puts $handle [list $name $master]
}
close $handle
close $summary
