# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that carries the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.4
# M9 at the pitch of M8: at 21.6 um the east edge's macros lay 20 um from the last VDD strap and
# dropped 2.59% in route-1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west and M7 carries no straps, so the mesh lands on the M5 straps through
# stacked vias, at a cut pitch that the spacing rules above M6 allow
# at most four rows of cuts, so that the landing pads on M6 stay within its 0.64 um width limit
# across the 1.6 um M8 strap (rule M6.W.2, 219 markers in route-1)
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Register files draw about 10 mA each at sign-off's workload. Over each macro, M5 straps take its M4
# stripes, M6 and M7 straps form a mesh above them, and the M7 straps meet the core's M8 straps with
# full via arrays. Stacked vias straight from M5 to M8 are capped at four cuts by the M6 width limit,
# and six such stacks a macro dropped 22 mV in route-2.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# cut pitches that keep V6 and V7 at their 45 nm spacing
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.08 0.08}
