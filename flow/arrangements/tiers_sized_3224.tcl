# The ping-pong kept in the middle band, with its channels from the channel plan (doc/plan.rst,
# Floorplan): the column through the ping-pong sets the height

outline 3224 2149
place_density 0.45
set edge_channel 77.4
set upper_band 216.0
set pingpong_below 112.0
source [file join [file dirname [info script]] tiers_sized.tcl]
