add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 that the bumps feed. The mesh carries
# the current sideways between bumps of one net, 100 um apart along an axis, so its straps stand as wide
# as one via cut per edge allows (1.8 um, under the 1.805 um width that asks for two) every 6.25 um. The
# M9 straps of each net then repeat every 6.25 um, and every 16 um bump pad covers two or three.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default cuts between M6 and M7 stand closer than V6 spacing allows, and those between M8 and M9 break
# the wire check of the GDS.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# M5 straps cross each macro's M4 supply pins and meet the core's M6 straps.
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
