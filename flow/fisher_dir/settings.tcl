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

# Floorplan
# The die is two bank widths and the channel wide, and 1.2 times less tall.
# The channel is an odd number of half M5 pitches, so that the east copies
# keep their pins on the top's M5 tracks.
set aspect_ratio 1.2
set bank_channel 10.008
set row_height 0.270

# Sensor
# Centred, the sensor stands over the channel between the bank copies, where
# the fewest bank pins reach the band under its keep-out.
set sensor_offset {0.0 0.0}
set sensor_halo 4.0
set sensor_capture_depth 6.0

# Queue SRAMs
# They stand near the ends of the band, so that little besides the bus has
# to pass them, with room in front of their pin edges for the pin wires.
set queue_offset 112.0
set queue_north_gap 4.0
set queue_pin_clearance 4.32

# Pass-through strips, corridors and taps
# Cells in the strips beside the sensor and the SRAMs are held to a low
# density, because the whole bus passes the macros there.
set pass_strip_width 10.0
set corridor_density 30
set tap_distance 25

# Pins
set bank_pin_layer M5
set pin_track_pitch 0.048
set pin_track_offset 0.012
set edge_pin_layer M7
set side_pin_layers {M4 M6}
set south_pin_span 80.0
set north_pin_span 40.0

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
set route_congestion_limit 10
set detail_route_seconds 1200
