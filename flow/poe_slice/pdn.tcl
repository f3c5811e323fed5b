# Slice grid: M1/M2 rails, M5/M6 straps, supply pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files: their M4 rails reach M5 straps every 1.08 um, which join
# the core grid's M6. With only the core grid's M5 (every 5.4 um) the static
# drop at the dependency matrix's register files was 1.27% (run so2, limit 1%);
# with these straps 0.38%, in a trial on the placed slice with sign-off's drop
# script and so2's power
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY MX R180} \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
