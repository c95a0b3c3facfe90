# Fisher-DIR top settings

# Views of the placed bank
if {[info exists ::env(BANK_VIEWS)] && $::env(BANK_VIEWS) ne ""} {
    set bank_views $::env(BANK_VIEWS)
} else {
    set bank_views [file join [file dirname $build_dir] dir_bank views]
}
set bank_master dir_bank
set sensor_master thermal_droop_sensor
set sensor_views views
set queue_master fakeregfile_128x64

# Hardened blocks, as pairs of view folder and master, in the order in
# which every stage reads their views
set hard_blocks [list $bank_views $bank_master $sensor_views $sensor_master]

# Floorplan
# The die is two bank widths and the spine wide, and 1.2 times less tall.
# The spine is an odd number of half M5 pitches, so that the east copies
# keep their pins on the top's M5 tracks, and a whole number of sites.
set aspect_ratio 1.2
set spine_width 33.9
set row_height 0.270

# Spine and north gap
# The north banks stand apart by the gap, centred over the spine, with the
# spare width at their outer sides. The APB slave is held at the gap's head,
# ingress between the queue SRAMs and the south port registers at the
# spine's foot.
set north_bank_gap 11.0
set north_gap_modules {u_regs.u_apb_slave u_regs.u_irq_sync u_reset_apb}
set spine_modules {u_ingress}
set spine_foot_height 10.8
set north_gap_height 20.0
set bank_blocked_layers {M7}

# Sensor
# Centred, the sensor stands over the spine between the bank pin fields.
set sensor_offset {12.0 0.0}
set sensor_halo 4.0
set sensor_capture_depth 6.0

# Queue SRAMs
# They face each other across the spine, read data pins toward the band,
# far enough below the band for the wires that climb past them to spread. The gap between their pin edges carries ingress and the wires
# that climb to the band, and must stay 14 um or more.
set queue_bank_clearance 0.27
set queue_band_gap 10.8
set queue_pin_clearance 3.24
set queue_min_gap 14.0

# Pass-through strips, corridors and taps
# Cells in the strips beside the sensor and the SRAMs are held to a low
# density, because the whole bus passes the macros there.
set pass_strip_width 10.0
set corridor_density 30
set corridor_margin 8.0
set tap_distance 25

# Pins
# South pins stand at the spine's foot, APB pins at its head over the APB
# block, pass-through pins on the band's ends.
set bank_pin_layer M5
set pin_track_pitch 0.048
set pin_track_offset 0.012
set spine_pin_layers {M5 M7}
set side_pin_layers {M4 M6}

# A part that drops into the release's place takes the pass-through pins of
# the release's routed top, which make names, because the pin placer would
# spread them by the part's own netlist.
if {[info exists ::env(RELEASE_TOP_DEF)] && $::env(RELEASE_TOP_DEF) ne ""} {
    set kept_pins_def $::env(RELEASE_TOP_DEF)
}

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Placement
# A low density spreads the cells over the band and leaves the router room
# at their pins.
set place_density 0.45
set first_core_scan_chain 16
set core_scan_chain_count 7
set apb_scan_chain 23
set scan_column_width 10.0

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25
set clock_wire_layer M5
set hold_margin 10

# Routing stages
# The band beside the sensor and the queue SRAMs needs nearly every
# horizontal track, so the global router keeps back only 5% on M2 to M5 and
# nothing on M6 and M7.
set clock_min_routing_layer M4
set route_adjustments {M2 0.05 M3 0.05 M4 0.05 M5 0.05 M6 0.0 M7 0.0}
set route_congestion_limit 40
set detail_route_seconds 1200
