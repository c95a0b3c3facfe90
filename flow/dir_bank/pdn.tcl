# Directory bank power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The top's M7 straps cross the bank 0.96 um apart, VDD and VSS in turn,
# and join the M6 straps of their own net at each crossing. The offset puts
# a strap of each net above the top row of ways, where the SRAM grids leave
# the core's M5 straps short.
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
# Every strap must cross the SRAMs' 0.096 um rails in its full width and
# stay 0.04 um clear of their signal pins. The top sees the SRAMs as empty
# cells, so the via under a strap stands alone there. Over a rail's end it
# is a short M4 piece, which breaks M4.W.3, and flush with the rail's end
# beside the pins it lies 0.024 um from the pin's wire, which breaks M4.S.2.
# With this offset and pitch the eight straps of a way lie from 0.096 to
# 16.584 um over rails that run from 0.048 to 16.672 um, and the LRU SRAM's
# four end at 6.312 um.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.504 -spacing 0.072 -pitch 5.136 -offset 0.348
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
