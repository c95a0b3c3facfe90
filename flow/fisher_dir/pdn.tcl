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

# Straps under the bumps on M9, one per bump column
# Each is almost as wide as a bump, so the bump's square of feed points lies
# on its own rail's metal only.
set m9_width 8.0
set m8_width 1.6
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
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch 10.0 -offset 1.7 -spacing [expr {5.0 - $m8_width}]
foreach {net shift} {VDD 0.0 VSS 20.0} {
    set offset [expr {fmod($bump_x0 + $shift, $bump_pitch)}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $bump_pitch -offset $offset
}

# Join the layers
# V6 cuts need the wider pitch, else their spacing fails, and so do V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: their M6 straps meet the M7 straps
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# Sensor: its M7 pins meet the M8 straps
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells $sensor_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sensor -layers {M7 M8}

# Queue SRAMs: their M4 pins meet the M5 straps
define_pdn_grid -name queue -voltage_domains CORE -macro -cells $queue_master -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid queue -layers {M4 M5}

pdngen

# Write the bump feed points for the IR analysis
# Each bump is a 10 um square of points on its own M9 straps.
set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach {net shift} {VDD 0.0 VSS 20.0} {
    set points {}
    for {set x [expr {$bump_x0 + $shift}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $bump_y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            for {set dx [expr {-$m9_width / 2 + 0.5}]} {$dx <= $m9_width / 2 - 0.5} {set dx [expr {$dx + 1.75}]} {
                for {set dy [expr {-$bump_size / 2}]} {$dy <= $bump_size / 2} {set dy [expr {$dy + 2.5}]} {
                    set px [expr {$x + $dx}]
                    set py [expr {$y + $dy}]
                    if {$px < 0 || $px > $die_width || $py < 0 || $py > $die_height} continue
                    lappend points [format {["M9", %.3f, %.3f]} $px $py]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "pdn: [llength $points] feed points for $net"
}
close $sources
