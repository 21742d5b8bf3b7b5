# The least outline of the channel plan (doc/plan.rst, Floorplan): the wide tiers' gaps set the width,
# sized from the crossings measured on the 3,000 um attempt (r64)

outline 3060 2040
place_density 0.50

# The tier gaps carry wires only. Open, they took part of a lane's multiplier 240 um down a gap, whose
# nets came back through 14 buffers, 1.36 ns late (r66).
channel_gap 120.0

# Both feedthrough stages in the middle of the upper band, 80 um either side of the core's middle; left to
# the placer the first stages went to the east end (r67), and beside their own pins the trk_clk tree spanned
# the die (r69, r70)
feedthrough_middle 80.0
set top_channel 40.0
set centre_gap 40.0
set upper_band 216.0
set edge_channel 77.4
set tier_gaps {25.0 78.0 107.0 89.0}
source [file join [file dirname [info script]] pingpong_north.tcl]
