# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 under every row, straps on M5 and M6
# The drop along the thin rails sets the tile's share of the IR budget (1%), so the M5
# straps stand at less than half the platform's pitch. The M6 straps are the tile's
# supply pins, which the top's M7 straps cross.
lassign $::env(TILE_M5_STRAPS) offset width spacing pitch
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
