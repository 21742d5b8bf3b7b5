# Three tiers at an outline of 3300 x 2200 um, the least of the outlines tried that routes (r31).
# The cells fill about a quarter of the core less macros, so placement aims at 0.38 to spread them
# over the bands; at 0.62 they packed into the centre and crowded its channels (r30).

outline 3300 2200
place_density 0.38
source [file join [file dirname [info script]] tiers.tcl]
