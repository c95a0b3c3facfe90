# Directory bank spare settings

# Reach and count
# A gate taken from a spare up to 24 um from its drivers and loads adds at
# most 66 ps at SS, so a path at the bank's tenth-percentile endpoint slack
# keeps twice the 25 ps margin after two gate levels. A change made once a
# way needs eight spares of a function within that reach.
set spare_reach 24.0
set spare_need 8

# Pattern
set spare_pitch {16.0 16.0}
set spare_region_pitch {}
set spare_spread 2.0
set spare_points {}
set spare_clock clk
