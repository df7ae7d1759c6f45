# Partition power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the supply pins
# that the top's mesh reaches through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand close because the SRAMs draw most of the current
# through their M4 pins, which the grid reaches only under an M5 strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $part_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAM supply pins on M4
define_pdn_grid -name sram -macro -cells $kit_macro_masters -voltage_domains CORE \
  -halo [list $part_row_halo $part_row_halo $part_row_halo $part_row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
