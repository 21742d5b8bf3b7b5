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
# With SHIFT_INPUTS_LATER set, hold from the functional inputs is left to the repair stage, after it has
# delayed the scan branches of the clock muxes toward the mean arrival that these inputs are timed from.
# Repaired here, with the core registers still 2.1 ns ahead of the feedthrough's, trk_in took up to 8 ns of
# hold cells, which func setup paid for (-4.38 ns, r69).
if {[info exists ::env(SHIFT_INPUTS_LATER)] && $::env(SHIFT_INPUTS_LATER)} {
    set_false_path -hold -from [get_ports {fe_data[*] tag_time[*] res_ready reg_req reg_we reg_addr[*] reg_wdata[*] trk_in[*]}]
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
write_db $::env(OUT_DB)
