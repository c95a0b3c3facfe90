# Fisher-DIR top spare settings

# Reach and count
# A gate taken from a spare up to 60 um from its drivers and loads adds at
# most 180 ps at SS, so a path at the top's tenth-percentile endpoint slack
# keeps twice the 25 ps margin after two gate levels. A change at the top
# needs two spares of a function within that reach.
set spare_reach 60.0
set spare_need 2

# Pattern
set spare_pitch {48.0 48.0}
set spare_region_pitch {24.0 24.0}
set spare_spread 3.0
# Between the two queue SRAMs of the spine, the 16.6 um gap at the height
# of their top rows (y 66.3 to 71.4 um) held two logic cells in the
# release's placement and none in the first spare base, which opened a
# cell-free stretch wider than the spine's 12 um (the top's floorplan
# check). A group stands in that gap, where it also serves the queues'
# control logic.
set spare_points {{138.8 68.85}}
set spare_clock clk
