# Top grid: M1/M2 rails, M5/M6 straps in the spine and strips, M7 straps over
# everything to reach the slices' M6 pins, M8 and M9 for power only

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pitch near 5.4 um, set so that one strap pair stands at the middle of
# each edge strip and feeds the strip rows' rails there
set core [[ord::get_db_block] getCoreArea]
set core_x [poe_um [$core xMin]]
set strip_width [expr {$::env(TOP_EDGE_STRIP) - $core_x}]
set west_middle [expr {$core_x + $strip_width / 2}]
set east_middle [expr {[poe_um [$core xMax]] - $strip_width / 2}]
set pair [expr {2 * 0.12 + 0.072}]
set m5_count [expr {round(($east_middle - $west_middle) / 5.4)}]
set m5_pitch [expr {round(($east_middle - $west_middle) / $m5_count / 0.001) * 0.001}]
set m5_offset [expr {round(($west_middle - $core_x - $pair / 2) / 0.001) * 0.001}]
puts [format "M5 straps: pitch %.3f um, offset %.3f um" $m5_pitch $m5_offset]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 likewise near 10.8 um, one narrower pair in each strip, where the M6
# pieces join the strip's M5 straps to it
set m7_pair [expr {2 * 0.416 + 0.32}]
set m7_count [expr {round(($east_middle - $west_middle) / 10.8)}]
set m7_pitch [expr {round(($east_middle - $west_middle) / $m7_count / 0.001) * 0.001}]
set m7_offset [expr {round(($west_middle - $core_x - $m7_pair / 2) / 0.001) * 0.001}]
puts [format "M7 straps: pitch %.3f um, offset %.3f um" $m7_pitch $m7_offset]
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 0.32 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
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

# Ledger register files: their M4 rails reach the M5 straps
define_pdn_grid -name ledger -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid ledger -layers {M4 M5}

pdngen
