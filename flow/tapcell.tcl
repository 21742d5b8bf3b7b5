# Rows cut round the macros, then well taps

source [file join [file dirname [info script]] floorplan.tcl]

# A piece of row under 14 um would get no tap, so none is kept
tapcell \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -distance 14 \
    -halo_width_x $floorplan::halo \
    -halo_width_y $floorplan::halo \
    -row_min_width 14
