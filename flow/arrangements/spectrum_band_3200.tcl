# Three tiers with the spectrum in the middle band at an outline of 3200 x 2133 um

outline 3200 2133.33
source [file join [file dirname [info script]] spectrum_band.tcl]
