# Three tiers at an outline of 3000 x 2000 um

outline 3000 2000
source [file join [file dirname [info script]] tiers.tcl]
