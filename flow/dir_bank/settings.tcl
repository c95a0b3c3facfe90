# Directory bank settings

# Floorplan
# The core holds two rows of ways and a strip of logic above them. Its
# width follows from the synthesized area, unless the macros need more. At
# the top's bank width the core is 64.6% full.
set core_utilization 0.66
set core_height 89.64
set core_margin 1.08
set way_master fakeram_256x64
set lru_master fakeram7_256x32

# Hardened blocks
# The bank places none of its own.
set hard_blocks {}
set way_channel 14.0
set way_pair_gap 2.16
set inner_channel 14.0
set macro_halo 1.08
set tap_distance 25

# Bank width in the top
# Two banks and the 33.9 um spine between the south banks span the slice.
# The ways, the pair channel and the LRU SRAM need 119.5 um of core, and a
# bank over 124.5 um would close the gap between the facing queue SRAMs in
# the spine below 14 um; 0.048 x 2,542 + 0.024 um.
set top_bank_width 122.040

# Pins
# Bank pins stay on M5 tracks in every copy, so the die width is an odd
# number of half pitches. They start short of the pin corner, so that in
# the top they stand clear of the sensor and the spine.
set pin_layer M5
set pin_track_pitch 0.048
set pin_track_offset 0.012
set pin_length 0.288
set pin_step_tracks 3
set pin_corner_offset 14.0

# Routing
set min_routing_layer M2
set max_routing_layer M6
set clock_min_routing_layer M4

# Global route room kept back per layer
# M2 keeps the most for pin access. M6 already gives a large share of its
# tracks to the supply straps, so it keeps the least.
set route_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.15}

# Placement
set place_density 0.62
set scan_chains 4
set scan_column_width 10.0

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25
set port_clock_buffer BUFx4_ASAP7_75t_L
set clock_wire_layer M5
set hold_margin 10
