# Top grid: M1/M2 rails, M5/M6 straps in the spine and strips, M7 straps over
# everything to reach the slices' M6 pins, M8 and M9 for power only

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M7 straps: each layer's pitch near its nominal one, set so that one
# strap pair stands at the middle of each edge strip and feeds the strip
# rows' rails there (M6 pieces join the strip's M5 pair to its M7 pair)
set core [[ord::get_db_block] getCoreArea]
set core_x [poe_um [$core xMin]]
set strip_width [expr {$::env(TOP_EDGE_STRIP) - $core_x}]
set west_middle [expr {$core_x + $strip_width / 2}]
set east_middle [expr {[poe_um [$core xMax]] - $strip_width / 2}]
proc strip_straps {layer width spacing nominal} {
    global west_middle east_middle core_x
    set pair [expr {2 * $width + $spacing}]
    set count [expr {round(($east_middle - $west_middle) / $nominal)}]
    set pitch [expr {round(($east_middle - $west_middle) / $count / 0.001) * 0.001}]
    set offset [expr {round(($west_middle - $core_x - $pair / 2) / 0.001) * 0.001}]
    puts [format "%s straps: pitch %.3f um, offset %.3f um" $layer $pitch $offset]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    return $pair
}
set pair [strip_straps M5 0.12 0.072 5.4]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Dense M7, M8 and M9 for the static drop at the slices against feed points
# 40 um apart per rail (plan, Power): M7 pairs about every 3.6 um; M8 and M9
# straps at 1.9 um, under the deck's 2 um maximum, 1 um apart as its spacing
# for long edges asks
strip_straps M7 0.416 0.32 3.6
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.0 -pitch 5.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.0 -pitch 5.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at the default pitch break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins reach the M7 straps.
# The halo on the west and east sides leaves the edge strips' M5 and M6
# straps standing. pdngen reads the halo in the die's frame for some shapes
# and in the slice's own for others (a halo on the media side alone left the
# east strips without straps beside the media pins), so both sides get it.
set strip_halo [expr {$strip_width / 2 - $pair / 2 - 0.15}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells poe_slice \
    -halo [list $strip_halo $::env(MACRO_HALO) $strip_halo $::env(MACRO_HALO)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# Ledger register files: their M4 rails reach M5 straps every 1.08 um, which
# join the core grid's M6
define_pdn_grid -name ledger -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid ledger -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid ledger -layers {M4 M5}
add_pdn_connect -grid ledger -layers {M5 M6}

pdngen
