# dmap power grid: M1 and M2 rails, M5 and M6 straps, M7 to M9 mesh

source flow/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
set strap_pitch $::env(POWER_STRAP_PITCH)
set mesh_pitch $::env(MESH_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the via arrays inside the deck's V6, V7 and V8 spacing, which the tool's
# default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The M5 straps cross every upright macro and drop onto its M4 rails. A turned macro's rails run
# north to south under the M5 straps, which meet them only where the two happen to overlap (one
# to six vias a net in a first trial), so the M6 straps, which cross them, drop onto them
# through a via stack.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_2048x39} \
    -orient {R0 R180 MX MY} -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}
define_pdn_grid -name turned_macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_2048x39} \
    -orient {R90 R270 MXR90 MYR90} -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid turned_macros -layers {M4 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
