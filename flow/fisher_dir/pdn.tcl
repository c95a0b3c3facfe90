# Fisher-DIR top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the bumps
# Each rail has a 40 um grid, the other rail's columns sit 20 um across,
# and one VDD and VSS pair flanks the sensor in the row through its centre.
set bump_pitch 40.0
set bump_size 10.0
set sensor_centre_x [expr {$sensor_x + $sensor_width / 2}]
set sensor_centre_y [expr {$sensor_y + $sensor_height / 2}]
set bump_x0 [expr {fmod($sensor_centre_x - $bump_pitch / 4, $bump_pitch)}]
set bump_y0 [expr {fmod($sensor_centre_y, $bump_pitch)}]

# Straps under the bumps on M9, three per bump column
# M9 may be at most 2 um wide (M9.W.5). pdngen drops a strap that stands 2 um
# or less from another strap of its net, so three 2 um straps stand 4.1 um
# apart under the 10 um bump.
set m9_width 2.0
set m9_straps {-4.1 0.0 4.1}
set m8_width 2.0
set m8_pitch 6.0
set m7_width 0.544

# Band: rails, M5 straps up to M7 through sparse M6 straps
# M6 is kept sparse because the pass-through bus runs on it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 straps over the whole slice, 10 um per rail
# Over the banks they cross the banks' M6 straps.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch 10.0 -offset 2.5 -spacing [expr {5.0 - $m7_width}]

# M8 and M9 mesh
# M8 is as wide as its LEF allows, with the 1 um that long M8 edges need
# (M8.S.8).
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 1.7 -spacing [expr {$m8_pitch / 2 - $m8_width}]
foreach {net shift} {VDD 0.0 VSS 20.0} {
    foreach position $m9_straps {
        set offset [expr {fmod($bump_x0 + $shift + $position + $bump_pitch, $bump_pitch)}]
        add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $bump_pitch -offset $offset
    }
}

# Join the layers
# V6 cuts need the wider pitch, else their spacing fails, and so do V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: dense M7 straps meet their M6 straps
# No top signal crosses a bank, so M7 there carries supply alone, VDD and
# VSS in turn every 0.96 um. A VDD strap stands on each bank's centre line,
# so that the pattern, and the bank's supply pins under it, are the same in
# every orientation of a copy.
# The offsets place each strap's centre line.
set bank_m7_pitch 1.92
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -halo {0 0 0 0}
foreach {net shift} {VDD 0.0 VSS 0.96} {
    add_pdn_stripe -grid bank -layer M7 -nets $net -width $m7_width -pitch $bank_m7_pitch \
        -offset [expr {fmod($bank_width / 2 + $shift, $bank_m7_pitch)}]
}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch 0.078

# Sensor: its M7 pins meet the M8 straps
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells $sensor_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sensor -layers {M7 M8}

# Queue SRAMs: wide M5 and M7 straps over each join its M4 rails to the mesh
# A single band strap over an SRAM carried all of its current, and the drop
# there reached 5%. The straps keep clear of the pin edges on both sides, and
# none is added on M6, which the bus needs to pass the SRAM.
define_pdn_grid -name queue -voltage_domains CORE -macro -cells $queue_master -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid queue -layer M5 -width 0.504 -spacing 0.072 -pitch 2.4 -offset 1.2
add_pdn_stripe -grid queue -layer M7 -width $m7_width -spacing 0.456 -pitch 2.0 -offset 1.2
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue -layers {M7 M8}

pdngen
