# Three tiers with the spectrum in the middle band at an outline of 3100 x 2066 um

outline 3100 2066.67
source [file join [file dirname [info script]] spectrum_band.tcl]
