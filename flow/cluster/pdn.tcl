# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and the band grid
# M5 and M6 follow the tile's own strap plan; the tiles and macros cut them
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.500
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.504

# cluster straps over everything
# M7 joins the tiles' M6 pins; M8 and M9 are wide and carry power only, under
# a bump array of 50 um pitch
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.536 -pitch 2.160 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.900 -pitch 5.000 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.900 -pitch 5.000 -offset 2.000

# vias
# V6 cuts at the default pitch break the deck's spacing, and M8 to M9 arrays
# at the default pitch break the GDS wires, so both get a wider cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 pins meet the M7 straps
# The channel straps stop 1 um short of each tile. Ending 0.1 um from it, they lay beside the
# tiles' edge pins on M6, and the router was left with 165 markers there (cluster-route-3).
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells katla_tile -grid_over_boundary \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# macros: M5 straps cross their M4 pins and meet the band's M6 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.000
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
