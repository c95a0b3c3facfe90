# Directory bank power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The top joins the M6 straps from its M7 straps, 10 um apart for each
# rail, so the M6 straps take the widest width of the layer to carry the
# SRAM current between those crossings. The offset puts a strap of each net
# above the top row of ways, where the SRAM grids leave the core's M5
# straps short.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.413
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 pins through wide M5 straps
# Each way draws 5 mW at its pins. With the core's 0.12 um straps over them
# the drop there was 0.7%, against the bank's 0.5%.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.504 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
