# Standard-cell area of a placed or routed database by class: taps, flops,
# clock gates (synthesized and split), clock tree, hold, placement repair and
# port buffers, and the synthesized logic. Fill and decap are left out.
# usage: AREA_DB=db.odb openroad -exit -no_init -no_splash scripts/area_layout.tcl

read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set classes {taps flops "clock gates" "split clock gates" "clock tree" "hold buffers" "repair buffers" "port buffers" logic}
foreach class $classes {
    set cells($class) 0
    set area($class) 0.0
}
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getName]
    set name [$inst getName]
    set a [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $a}]
        continue
    }
    if {[string match FILLER* $type] || [string match DECAP* $type]} {
        continue
    }
    if {[string match TAPCELL* $type]} {
        set class taps
    } elseif {[string match DFF* $type] || [string match SDF* $type] || [string match DHL* $type]} {
        set class flops
    } elseif {[string match ICG* $type]} {
        set class [expr {[string match *_split* $name] ? "split clock gates" : "clock gates"}]
    } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
        set class "clock tree"
    } elseif {[string match hold* $name]} {
        set class "hold buffers"
    } elseif {[regexp {^(place|rebuffer|split|wire|max_cap|max_length|repair)[0-9]} $name]} {
        set class "repair buffers"
    } elseif {[regexp {^(input|output)[0-9]} $name]} {
        set class "port buffers"
    } else {
        set class logic
    }
    incr cells($class)
    set area($class) [expr {$area($class) + $a}]
}
set total_cells 0
set total_area 0.0
foreach class $classes {
    puts [format "%s | %d | %.1f" $class $cells($class) $area($class)]
    incr total_cells $cells($class)
    set total_area [expr {$total_area + $area($class)}]
}
puts [format "standard cells | %d | %.1f" $total_cells $total_area]
puts [format "macros | %d | %.1f" $macros $macro_area]
