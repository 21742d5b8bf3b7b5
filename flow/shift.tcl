# Shift mode on the built trees: hold repair with the shift constraints

# Slow and fast corners, as the flow loads them
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB)
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] capture.tcl]
source $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement

# Hold in shift at both corners. The functional repair has run, and paths between roots and from the
# test pins are timed only here.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
write_db $::env(OUT_DB)
