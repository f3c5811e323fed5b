# Top grid: M1/M2 rails, M5/M6 straps in the spine and strips, M7 straps over
# everything to reach the slices' M6 pins, M8 and M9 for power only

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at the default pitch break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins reach the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells poe_slice -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# Ledger register files: their M4 rails reach the M5 straps
define_pdn_grid -name ledger -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid ledger -layers {M4 M5}

pdngen
