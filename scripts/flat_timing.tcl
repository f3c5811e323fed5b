# Flat timing of poe_top with the four slices from their own netlists, one mode and corner a session
# sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

set started [clock seconds]

proc elapsed {step} {
    puts [format "%s done at %d s" $step [expr {[clock seconds] - $::started}]]
}

proc fail {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

# Runs a command and returns its messages, which also go to the log
proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        fail "[lindex $command 0]: $result"
    }
    return $text
}

# Settings
foreach name {FLAT_MODE FLAT_CORNER TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} {
    fail "FLAT_MODE is $mode, not func or shift"
}
if {$corner ni {SS TT FF}} {
    fail "FLAT_CORNER is $corner, not SS, TT or FF"
}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
    set file $::env($name)
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
        fail "$name: $file is missing or empty"
    }
}
set sdc [file normalize [file join [file dirname [info script]] .. constraints poe_top_$mode.sdc]]
if {![file readable $sdc]} {
    fail "no constraints at $sdc"
}
set out $::env(FLAT_OUT)
file mkdir $out

# Libraries of the corner
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        if {[llength $found] != 1} {
            fail "expected one $group $vt library for $corner, found [llength $found]"
        }
        lappend libs [lindex $found 0]
    }
}
# The register files have a typical view only, which serves every corner.
set macros {fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macros {
    lappend libs $platform/lib/NLDM/$macro.lib
}
foreach lib $libs {
    if {![file readable $lib]} {
        fail "missing library $lib"
    }
    capture [list read_liberty $lib]
}

# Netlists
capture [list read_verilog $::env(TOP_NETLIST)]
capture [list read_verilog $::env(SLICE_NETLIST)]
set text [capture {link_design poe_top}]
if {![sta::network_is_linked]} {
    fail "poe_top did not link"
}
# Tap, filler and decap cells have a layout view only.
foreach {match module} [regexp -all -inline {module (\S+) not found} $text] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
        fail "link: no definition of $module"
    }
}

set slices {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
    set inst [$children next]
    if {[[$inst cell] name] ne "poe_slice"} {
        continue
    }
    if {[$inst is_leaf]} {
        fail "[sta::get_full_name $inst] is a leaf cell, not the slice netlist"
    }
    lappend slices [sta::get_full_name $inst]
}
$children finish
set slices [lsort $slices]
if {[llength $slices] != 4} {
    fail "expected four poe_slice instances, found [llength $slices] ($slices)"
}

elapsed link

# Parasitics, the top first so that each slice's port nets join the top's
proc read_parasitics {args} {
    set text [capture [list read_spef {*}$args]]
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "read_spef [lindex $args end]: $line"
        }
    }
}
read_parasitics $::env(TOP_SPEF)
foreach slice $slices {
    read_parasitics -path $slice $::env(SLICE_SPEF)
}

# Every driver with a load must be annotated. A driver without loads (an unused
# port or register-file output) has no net in the SPEF, so it is only counted.
set text [capture {report_parasitic_annotation -report_unannotated}]
set section ""
set counts {}
set listed 0
set loadless 0
set missing {}
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section $kind
        dict set counts $kind $count
        if {$kind eq "partially unannotated" && $count > 0} {
            fail "$count drivers are partially annotated"
        }
        continue
    }
    if {$section ne "unannotated" || ![regexp {^\s+(\S+)} $line -> name]} {
        continue
    }
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "unannotated driver $name is not in the design"
    }
    set loaded 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && ([$other is_load] && ([$other is_leaf] || [$other is_top_level_port]))} {
            set loaded 1
        }
    }
    $pins finish
    if {$loaded} {
        lappend missing $name
    } else {
        incr loadless
    }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != $listed} {
    fail "report_parasitic_annotation gave no counts, or not the drivers it counted"
}
if {[llength $missing]} {
    fail "[llength $missing] nets without parasitics, such as [lrange $missing 0 4]"
}
puts "drivers without loads or parasitics: $loadless"
elapsed parasitics

# Constraints against the built tree
set ::clock_tree_built 1
set text [capture [list read_sdc $sdc]]
foreach line [split $text \n] {
    if {[regexp {not found|matched no|no match} $line]} {
        fail "constraint matches nothing: $line"
    }
}
set_propagated_clock [all_clocks]

# With its test enable held at 1, ICGx1 passes no rising edge in OpenSTA, and
# the registers behind every clock gate would lose their clock in shift mode.
# The case moves from the port to the scan flops' own SE pins, so the gates
# stay open in the timer as they are on silicon. The gates' SE pins stay timed
# from the port with the mode's input delay, not excepted (a false path there
# left 915 of them unconstrained).
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    puts "shift: scan enable held on [llength $scan_flops] scan flops, clock gates left open"
}

set text [capture {check_setup -verbose}]
if {[regexp {There (?:are|is) (\d+) ([^\n]*)\n?((?:  \S+\n?){0,3})} $text -> count what examples]} {
    fail "check_setup: $count [string trimright $what .], such as [join [regexp -all -inline {\S+} $examples] {, }]"
}

elapsed constraints

set clocks [all_clocks]
if {[llength $clocks] != 1} {
    fail "expected one clock, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set clock_name [sta::get_name $clock]
set period [sta::time_sta_ui [$clock period]]

# write_sdc is the only way back to the clock uncertainty.
set constraints $out/flat_${mode}_$corner.sdc
write_sdc -no_timestamp $constraints
set uncertainty {}
set handle [open $constraints]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+)} $line -> side value]} {
        dict set uncertainty $side $value
    }
}
close $handle
file delete $constraints
if {[dict size $uncertainty] != 2} {
    fail "no setup and hold uncertainty on $clock_name"
}

# Mean clock arrival at each slice's registers, by the sign-off definition
# (clock_arrival::latencies of the sourced sdc.tcl), register files left out
set latencies [::clock_arrival::latencies $macros]
if {![dict exists $latencies $clock_name]} {
    fail "$clock_name reaches no register"
}
set sums {}
dict for {pin corners} [dict get $latencies $clock_name] {
    if {[dict size $corners] != 1} {
        fail "clock latencies of [dict size $corners] corners in one session"
    }
    set owner [lindex [split [sta::get_full_name $pin] /] 0]
    if {$owner ni $slices} {
        set owner top
    }
    dict lappend sums $owner [lindex [dict values $corners] 0]
    dict lappend sums all [lindex [dict values $corners] 0]
}
set mean {}
set registers {}
foreach owner [concat $slices top all] {
    if {![dict exists $sums $owner]} {
        fail "the clock reaches no register in $owner"
    }
    set values [dict get $sums $owner]
    dict set mean $owner [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    dict set registers $owner [llength $values]
}

elapsed "mean clock arrival"

# Flat figures
set sides [expr {$corner eq "FF" ? {hold} : {setup hold}}]
set figures {}
foreach side $sides {
    set min_max [expr {$side eq "setup" ? "max" : "min"}]
    set wns [sta::worst_slack_cmd $min_max]
    if {abs($wns) > 1e20} {
        fail "no $side paths"
    }
    dict set figures $side wns [sta::time_sta_ui $wns]
    dict set figures $side tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
    set ends {}
    foreach path [find_timing_paths -path_delay $min_max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [format "  %-5s %9.1f  %s from %s" $side [sta::time_sta_ui [$path slack]] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    dict set figures $side ends $ends
}

# The worst path through any of the pins, or NULL. The slack property comes
# first because it finds the pin's required times, which the path query
# otherwise leaves at zero for hold.
proc worst_path {pins min_max} {
    set worst NULL
    foreach pin $pins {
        set slack [get_property $pin slack_$min_max]
        set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $min_max]
        if {$path eq "NULL" || $path eq "" || abs([$path slack]) > 1e20} {
            continue
        }
        if {abs([sta::time_sta_ui [$path slack]] - $slack) > 0.01} {
            fail "worst path at [sta::get_full_name $pin] has slack [sta::time_sta_ui [$path slack]], the pin $slack"
        }
        if {$worst eq "NULL" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Slice port budget of the speed grade: the outside delay a slice allows for
# at setup (most) and at hold (least). The functional maximums are read from
# the slice's SDC, which holds them for both grades.
set grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 900}]
set slice_sdc [expr {[info exists ::env(FLAT_SLICE_SDC)] ? $::env(FLAT_SLICE_SDC) : [file join [file dirname $sdc] poe_slice_func.sdc]}]
if {[catch {open $slice_sdc} handle]} {
    fail "cannot read $slice_sdc"
}
set slice_text [read $handle]
close $handle
if {![regexp {set max_delay \[dict get \{(.*?)\} \$grade\]} $slice_text -> grades] || ![dict exists $grades $grade]} {
    fail "no port budget of grade $grade in $slice_sdc"
}
set max_budget [dict get $grades $grade]
foreach key {spine_in spine_out rst_n scan_en scan_in scan_out media_in media_out} {
    if {![dict exists $max_budget $key]} {
        fail "$slice_sdc: grade $grade has no $key maximum"
    }
}
puts "slice port budget of grade $grade: $max_budget"

proc port_budget {mode name direction side} {
    set media [string match media* $name]
    set budget $::max_budget
    if {$side eq "setup"} {
        if {$mode eq "shift"} {
            return 3000.0
        } elseif {$media} {
            return [dict get $budget [expr {$direction eq "input" ? "media_in" : "media_out"}]]
        } elseif {$name eq "rst_n"} {
            return [dict get $budget rst_n]
        } elseif {$name eq "scan_en"} {
            return [dict get $budget scan_en]
        } elseif {[string match scan_in* $name]} {
            return [dict get $budget scan_in]
        } elseif {[string match scan_out* $name]} {
            return [dict get $budget scan_out]
        }
        return [dict get $budget [expr {$direction eq "input" ? "spine_in" : "spine_out"}]]
    }
    if {$direction eq "input"} {
        return [expr {$media ? -35.0 : -20.0}]
    } elseif {$media || [string match scan_out* $name]} {
        return 0.0
    }
    return -65.0
}

# Slice ports. The figures are taken at the slice's boundary cell on the
# port's net (the first loads inside for an input, the driver inside for an
# output), so the wire across the boundary counts outside. The uncertainty is
# left out of the outside time, as the slice's port delays leave it out.
set rows {}
foreach slice $slices {
    set inst [sta::find_instance $slice]
    set ports {}
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        lappend ports [list [$port port_name] $port]
    }
    $iterator finish
    foreach entry [lsort -dictionary -index 0 $ports] {
        set port [lindex $entry 1]
        set name [$port port_name]
        set direction [sta::pin_direction $port]
        set boundary {}
        set inside_loads 0
        set pins [$port connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_leaf] || [string first $slice/ [sta::get_full_name $pin]] != 0} {
                continue
            }
            if {$direction eq "input" && [$pin is_load]} {
                lappend boundary $pin
            } elseif {$direction eq "output" && [$pin is_driver]} {
                lappend boundary $pin
            } elseif {$direction eq "output" && [$pin is_load]} {
                incr inside_loads
            }
        }
        $pins finish
        set clocked 0
        foreach pin $boundary {
            if {[sta::is_clock $pin]} {
                set clocked 1
            }
        }
        foreach side $sides {
            set row [dict create slice $slice port $name direction $direction side $side note ""]
            set budget [port_budget $mode $name $direction $side]
            dict set row budget $budget
            set path NULL
            if {$clocked} {
                dict set row note clock
            } elseif {![llength $boundary]} {
                dict set row note "no cell inside"
            } else {
                set path [worst_path $boundary [expr {$side eq "setup" ? "max" : "min"}]]
                if {$path eq "NULL"} {
                    dict set row note "no timed path"
                }
            }
            if {$path ne "NULL"} {
                set arrival [sta::time_sta_ui [$path arrival]]
                set required [sta::time_sta_ui [$path required]]
                set center [dict get $mean $slice]
                if {$side eq "setup"} {
                    set far [expr {$center + $period - [dict get $uncertainty setup] - $required}]
                } else {
                    set far [expr {$center + [dict get $uncertainty hold] - $required}]
                }
                set near [expr {$arrival - $center}]
                if {$direction eq "input"} {
                    lassign [list $near $far] outside inside
                } else {
                    lassign [list $far $near] outside inside
                }
                set margin [expr {$side eq "setup" ? $budget - $outside : $outside - $budget}]
                dict set row arrival $arrival
                dict set row outside $outside
                dict set row inside $inside
                dict set row margin $margin
                dict set row slack [sta::time_sta_ui [$path slack]]
                dict set row pin [sta::get_full_name $port]
                if {$inside_loads} {
                    dict set row note "driver also loads $inside_loads pins inside"
                }
            }
            lappend rows $row
        }
    }
}

elapsed "slice ports"

# Summary
set lines {}
lappend lines "Flat timing of poe_top, $mode mode, $corner corner (ps)"
lappend lines ""
lappend lines "top netlist    $::env(TOP_NETLIST)"
lappend lines "top SPEF       $::env(TOP_SPEF)"
lappend lines "slice netlist  $::env(SLICE_NETLIST)"
lappend lines "slice SPEF     $::env(SLICE_SPEF)"
lappend lines "constraints    $sdc"
lappend lines [format "clock          %s, period %.1f, uncertainty setup %.1f hold %.1f" $clock_name $period \
    [dict get $uncertainty setup] [dict get $uncertainty hold]]
lappend lines ""
lappend lines [format "%-10s %9s %13s" "registers" count "mean arrival"]
foreach owner [concat $slices top all] {
    lappend lines [format "%-10s %9d %13.1f" $owner [dict get $registers $owner] [dict get $mean $owner]]
}
foreach key [array names ::clock_arrival::chosen] {
    lappend lines "The top's port delays count from [lindex [split $key ,] 1], the register nearest the mean of all."
}
lappend lines ""
foreach side $sides {
    lappend lines [format "%-5s WNS %9.1f  TNS %11.1f" $side [dict get $figures $side wns] [dict get $figures $side tns]]
}
lappend lines "" "Worst endpoints"
foreach side $sides {
    lappend lines {*}[dict get $figures $side ends]
}

# Worst port and ports over budget, by slice
set over 0
set worst {}
lappend lines ""
set tally [llength $lines]
lappend lines [format "%-5s %-9s %-22s %8s %8s %6s %6s %8s" side slice "worst port" margin slack timed over "no path"]
foreach side $sides {
    foreach slice $slices {
        set timed 0
        set untimed 0
        set count 0
        set choice {}
        foreach row $rows {
            if {[dict get $row side] ne $side || [dict get $row slice] ne $slice} {
                continue
            }
            if {![dict exists $row margin]} {
                incr untimed
                continue
            }
            incr timed
            if {[dict get $row margin] < 0} {
                incr count
            }
            if {![llength $choice] || [dict get $row margin] < [dict get $choice margin]} {
                set choice $row
            }
        }
        if {!$timed} {
            fail "no timed $side path through any port of $slice"
        }
        incr over $count
        dict set worst $side $slice $choice
        lappend lines [format "%-5s %-9s %-22s %8.1f %8.1f %6d %6d %8d" $side $slice [dict get $choice port] \
            [dict get $choice margin] [dict get $choice slack] $timed $count $untimed]
    }
}
lappend lines ""
lappend lines "over budget: $over"
set shown [llength $lines]

lappend lines ""
lappend lines "Outside and inside add up to the period less the setup uncertainty and the slack, and for hold"
lappend lines "to the slack plus the hold uncertainty. A negative margin is over the slice budget of grade $grade (version 2 at 900)."
set header [format "%-9s %-22s %-3s %9s %9s %8s %8s %7s %8s %8s  %s" \
    slice port dir arrival mean outside inside budget margin slack note]
foreach side $sides {
    lappend lines ""
    lappend lines "Slice ports, $side"
    lappend lines $header
    foreach row $rows {
        if {[dict get $row side] ne $side} {
            continue
        }
        set slice [dict get $row slice]
        set direction [expr {[dict get $row direction] eq "input" ? "in" : "out"}]
        if {[dict exists $row margin]} {
            lappend lines [format "%-9s %-22s %-3s %9.1f %9.1f %8.1f %8.1f %7.1f %8.1f %8.1f  %s" \
                $slice [dict get $row port] $direction [dict get $row arrival] [dict get $mean $slice] \
                [dict get $row outside] [dict get $row inside] [dict get $row budget] [dict get $row margin] \
                [dict get $row slack] [dict get $row note]]
        } else {
            lappend lines [format "%-9s %-22s %-3s %9s %9s %8s %8s %7.1f %8s %8s  %s" \
                $slice [dict get $row port] $direction - - - - [dict get $row budget] - - [dict get $row note]]
        }
    }
}

set summary $out/summary_${mode}_$corner.txt
set handle [open $summary w]
puts $handle [join $lines \n]
close $handle

# Worst port path of each slice
set paths $out/paths_${mode}_$corner.txt
file delete -force $paths
foreach side $sides {
    foreach slice $slices {
        set row [dict get $worst $side $slice]
        set pin [sta::find_pin [dict get $row pin]]
        sta::redirect_string_begin
        set status [catch {
            report_checks -path_delay [expr {$side eq "setup" ? "max" : "min"}] -through $pin \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1
        } result]
        set text [sta::redirect_string_end]
        if {$status || ![regexp {slack} $text]} {
            fail "no $side path report through [dict get $row pin]"
        }
        set handle [open $paths a]
        puts $handle [format "%s, %s, worst port %s, margin %.1f ps\n" $side $slice [dict get $row port] [dict get $row margin]]
        puts $handle $text
        close $handle
    }
}

puts [join [lrange $lines $tally $shown-1] \n]
foreach side $sides {
    puts [format "%s WNS %.1f ps, TNS %.1f ps" $side [dict get $figures $side wns] [dict get $figures $side tns]]
}
puts [format "flat timing %s %s: %d s" $mode $corner [expr {[clock seconds] - $started}]]

# Verdict. A negative flat WNS or a port path over budget fails, unless the
# pending list has a row flat_timing/GRADE/MODE-CORNER that gives each missed
# figure exactly as printed above ("setup WNS -17.4 ps", "hold WNS -31.5 ps",
# "57 port paths over budget"). A row whose figures no longer match fails too.
set misses {}
foreach side $sides {
    set wns [dict get $figures $side wns]
    if {$wns < 0} {
        lappend misses [format "%s WNS %.1f ps" $side $wns]
    }
}
if {$over > 0} {
    lappend misses "$over port paths over budget"
}
set pending_file [expr {[info exists ::env(FLAT_PENDING)] ? $::env(FLAT_PENDING) : [file join [file dirname $sdc] .. signoff pending]}]
if {[catch {open $pending_file} handle]} {
    fail "cannot read the pending list $pending_file"
}
set key flat_timing/$grade/$mode-$corner
set row {}
foreach line [split [read $handle] \n] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
        set row [string trim [string range [string trim $line] [string length $key] end]]
    }
}
close $handle
if {$row eq ""} {
    if {[llength $misses]} {
        fail "[join $misses {, }]"
    }
    puts "FLAT PASS: $mode $corner at grade $grade"
} else {
    if {![llength $misses]} {
        fail "$key is listed as pending, but every figure is met: the row must go"
    }
    set listed [regexp -all -inline {(?:setup|hold) WNS -?[0-9.]+ ps|\m[0-9]+ port paths over budget} $row]
    set unlisted {}
    foreach miss $misses {
        if {$miss ni $listed} {
            lappend unlisted $miss
        }
    }
    if {[llength $unlisted]} {
        fail "[join $unlisted {, }], not as listed in $key ($row)"
    }
    foreach figure $listed {
        if {$figure ni $misses} {
            fail "$key lists $figure, which this run does not give"
        }
    }
    puts "FLAT OPEN: $mode $corner at grade $grade, listed miss: [join $misses {, }]"
}
