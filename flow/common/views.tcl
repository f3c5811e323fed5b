# Hardened-block views of a level: the abstract LEF, or the timing
# model of one corner. One corner a session, since with several loaded every
# view gets the slow corner's clock-to-output.

source flow/common/open.tcl

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(STAGE_DIR)

poe_read_kit $corner

# Hardened blocks inside the level, at this session's corner
foreach lib [poe_block_libs $corner] {
    if {![string match *_$corner.lib $lib]} {
        error "views: $lib is not a view at $corner"
    }
    puts "views: block timing at $corner from $lib"
}

# The driving cell is left out of the SDC here, because write_timing_model
# would count it into every arc.
set ::poe_block_views 1

# Views of the routed level carry its extracted wires and built tree. Those of
# the clock tree or placement stage only serve to start the top early.
set stage $::env(VIEW_STAGE)
set databases {place place/3_place.odb cts cts/4_cts.odb final final/6_final.odb}
if {![dict exists $databases $stage]} {
    error "views: VIEW_STAGE is $stage, not place, cts or final"
}
read_db build/$level/[dict get $databases $stage]
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

if {$stage eq "final"} {
    read_spef build/$level/final/6_final.spef
    # Drivers whose net has no load (unread inputs, unused register-file
    # outputs) have no wire and need none; any other driver without
    # parasitics stops the stage.
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count names partial]} {
        error "views: unreadable parasitic annotation report"
    }
    # Split on white space, not as a Tcl list, which would drop the
    # backslashes of escaped bus brackets in instance names
    set names [regexp -all -inline {\S+} $names]
    set block [ord::get_db_block]
    set missing {}
    foreach name $names {
        if {[string first / $name] < 0} {
            set term [$block findBTerm $name]
        } else {
            set inst [$block findInst [file dirname $name]]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
        }
        if {$term eq "NULL"} {
            error "views: no pin or port $name"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $names] != $count} {
        error "views: $count unannotated drivers reported, [llength $names] read"
    }
    puts "views: $count unannotated drivers, [expr {$count - [llength $missing]}] of them without a load, $partial partially annotated"
    if {[llength $missing] || $partial} {
        error "views: nets without parasitics: [lrange $missing 0 9]"
    }
} else {
    poe_set_rc
    if {$stage eq "cts"} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}

# The abstract draws every routed shape as an obstruction, also a pin's own
# wire where it runs on from the pin on the pin's track. The top's router then
# sees a foreign line end overlapping the pin and cannot meet its end-of-line
# keep-out there (4 violations at media_cpl_tag[2], run t13). Such a wire has
# the pin's cross-section and overlaps the pin, so it can only be the pin's own
# net: it is moved into the pin's port.
proc poe_pin_wires {path} {
    set fh [open $path]
    set lines [split [read $fh] \n]
    close $fh
    set pins {}
    set obs {}
    set section ""
    set layer ""
    set index 0
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> name]} {
            set section pin
        } elseif {$section eq "pin" && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
            # supply pins share merged straps in the obstructions
            set section supply
        } elseif {[regexp {^  OBS} $line]} {
            set section obs
        } elseif {[regexp {^  END } $line]} {
            set section ""
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            if {$section eq "pin"} {
                lappend pins [list $index $name $layer $x1 $y1 $x2 $y2]
            } elseif {$section eq "obs"} {
                lappend obs [list $index $layer $x1 $y1 $x2 $y2]
            }
        }
        incr index
    }
    set moves {}
    set moved {}
    foreach pin $pins {
        lassign $pin pindex name player px1 py1 px2 py2
        foreach shape $obs {
            lassign $shape oindex olayer ox1 oy1 ox2 oy2
            if {$olayer ne $player || $ox1 >= $px2 || $ox2 <= $px1 || $oy1 >= $py2 || $oy2 <= $py1} {
                continue
            }
            # A pin wider than tall runs along x and its wire has its y-span,
            # and the other way round
            if {$px2 - $px1 >= $py2 - $py1 ? ($oy1 == $py1 && $oy2 == $py2) : ($ox1 == $px1 && $ox2 == $px2)} {
                dict lappend moves $pindex [lindex $lines $oindex]
                lappend moved $oindex
                puts "views: wire \[$ox1 $oy1 $ox2 $oy2\] on $olayer moved into pin $name"
            }
        }
    }
    set result {}
    set index 0
    foreach line $lines {
        if {$index ni $moved} {
            lappend result $line
        }
        if {[dict exists $moves $index]} {
            foreach rect [dict get $moves $index] {
                lappend result "        [string trim $rect]"
            }
        }
        incr index
    }
    set fh [open $path w]
    puts -nonewline $fh [join $result \n]
    close $fh
    return [llength $moved]
}

if {$corner eq "SS"} {
    write_abstract_lef $out/$level.lef
    puts "views: [poe_pin_wires $out/$level.lef] pin wires moved out of the obstructions"
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# write_timing_model gives the supply nets plain input pins, which a reader
# takes for signals; the view leaves them out.
set path $out/${level}_$corner.lib
set handle [open $path]
set text [read $handle]
close $handle
set dropped [regsub -all {\n    pin\("(?:VDD|VSS)"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}} $text {} text]
if {$dropped != 2} {
    error "views: $dropped supply pins found in $path, not VDD and VSS"
}
set handle [open $path w]
puts -nonewline $handle $text
close $handle
