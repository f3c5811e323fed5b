# Bad inputs for the layout check and the clock report, one per BAD_KIND
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"} {
            lappend cells $inst
        }
    }
    return $cells
}

switch $::env(BAD_KIND) {
    slvt {
        # Four in ten logic cells on their SLVT twin
        read_lef $::env(SLVT_LEF)
        set swapped 0
        set cells [logic_cells]
        foreach inst $cells {
            if {$swapped >= 0.4 * [llength $cells]} {
                break
            }
            set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
        puts "$swapped of [llength $cells] cells swapped to SLVT"
    }
    sparse {
        # Every third logic cell removed
        set removed 0
        set index 0
        foreach inst [logic_cells] {
            if {[incr index] % 3 == 0} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "$removed cells removed"
    }
    move_slice {
        set inst [$block findInst $::env(SLICE)]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + round($::env(SHIFT_UM) * $dbu)}]
        $inst setPlacementStatus $status
        puts "$::env(SLICE) moved $::env(SHIFT_UM) um north"
    }
    move_pin {
        # One pin a track along its edge
        set bterm [$block findBTerm $::env(PIN)]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        set step [expr {round($::env(SHIFT_UM) * $dbu)}]
        odb::dbBox_create $bpin $layer [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1
        $bpin setPlacementStatus FIRM
        puts "$::env(PIN) moved $::env(SHIFT_UM) um east"
    }
    die {
        set die [$block getDieArea]
        set width [expr {round($::env(DIE_RATIO) * [$die dy])}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
        puts [format "die %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    }
    unrouted {
        # One routed net loses its wire; an unrouted database stays as it is
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "wire of [$net getName] removed"
                break
            }
        }
    }
    slow_root {
        # The tree's root buffer at the smallest size
        set root [$block findInst clkbuf_0_clk]
        $root swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        puts "clkbuf_0_clk is BUFx2"
    }
    unclocked {
        foreach inst [logic_cells] {
            set pin [$inst findITerm CLK]
            if {[string match SDF* [[$inst getMaster] getName]] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
                $pin disconnect
                puts "[$inst getName]/CLK disconnected"
                break
            }
        }
    }
    bare_clock_spef {
        # Wire estimate of the database as SPEF, less the clock nets
        foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
            read_liberty $lib
        }
        set ::clock_tree_built 1
        read_sdc constraints/[$block getName]_func.sdc
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement -spef_file $::env(BAD_SPEF).full
        set clock_nets {}
        foreach net [sta::find_all_clk_nets] {
            dict set clock_nets [$net getName] 1
        }
        set input [open $::env(BAD_SPEF).full]
        set output [open $::env(BAD_SPEF) w]
        set keep 1
        set dropped 0
        while {[gets $input line] >= 0} {
            if {[regexp {^\*D_NET (\S+)} $line -> net]} {
                set keep [expr {![dict exists $clock_nets $net]}]
                incr dropped [expr {!$keep}]
            }
            if {$keep} {
                puts $output $line
            }
            if {!$keep && $line eq "*END"} {
                set keep 1
            }
        }
        close $input
        close $output
        file delete $::env(BAD_SPEF).full
        puts "$dropped clock nets left out of $::env(BAD_SPEF)"
        exit 0
    }
    default {
        error "unknown BAD_KIND $::env(BAD_KIND)"
    }
}

write_db $::env(BAD_DB)
