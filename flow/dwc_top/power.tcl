# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 serve the spine, the columns and
# the strips. M7 straps cross everything and land on the slices' M6 pins, and
# M8 and M9 form the mesh under the bumps, 50 um apart on each rail, and
# every fifth M9 strap of a rail lies under a bump column. The mesh is dense
# because M9 and M8 carry the slices' current over 25 um to the nearest bump.
# Straps of 1.8 um stay under the width at which the layers ask for two cuts,
# and need 1 um of spacing by their spacing tables. The M7 straps of each
# rail stand 5.4 um apart, because a slice's current leaves its M6 pins
# between two of them, and at 10.8 um the M6 between them dropped 11 mV.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 8.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 10.0 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default vias between M6 and M7 and between M8 and M9 stand closer than
# the via spacing rule allows, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# A slice closes M1 to M6 over its die, and its M6 straps are its supply pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dwc_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
