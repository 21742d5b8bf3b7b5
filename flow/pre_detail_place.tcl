# Before detailed placement: padding of the tie cells, then the taps at the ends of the hardened insets

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] inset_taps.tcl]
