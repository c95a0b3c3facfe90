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
set sensor_offset {24.0 0.0}
set sensor_halo 4.0
set sensor_capture_depth 6.0
set queue_offset 80.0
set queue_north_gap 4.0
set pass_strip_width 10.0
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
set place_density 0.60
set first_core_scan_chain 16
set core_scan_chain_count 7
set apb_scan_chain 23
set scan_column_width 10.0
