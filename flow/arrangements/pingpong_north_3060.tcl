# The least outline of the channel plan (doc/plan.rst, Floorplan): the wide tiers' gaps set the width,
# sized from the crossings measured on the 3,000 um attempt (r64)

outline 3060 2040
place_density 0.50
set top_channel 40.0
set centre_gap 40.0
set upper_band 216.0
set edge_channel 77.4
set tier_gaps {25.0 78.0 107.0 89.0}
source [file join [file dirname [info script]] pingpong_north.tcl]
