# Timing views of the final layout in one mode at one corner

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)

# Parasitics come before the constraints, because the port budgets follow the tree's arrival
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Sign-off's func mode holds scan_en low
if {$::env(MODE) eq "func"} {
    set ::env(SCAN_EN) 0
}
read_sdc $::env(SDC)

# Worst setup and hold slack of each path group
if {[info exists ::env(SLACKS)]} {
    set slacks [open $::env(SLACKS) w]
    foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
        foreach check {max min} {
            set paths [find_timing_paths -path_group $group -path_delay $check]
            if {[llength $paths]} {
                puts $slacks [format "%s %s %.6f" $group $check [get_property [lindex $paths 0] slack]]
            }
        }
    }
    close $slacks
}

if {[info exists ::env(CONSTRAINTS)]} {
    write_sdc $::env(CONSTRAINTS)
}

if {[info exists ::env(MODEL)]} {
    write_timing_model -library_name ace_$::env(CORNER) -cell_name ace $::env(MODEL)

    # The SRAMs' typical view stands in at every corner, so the model says so at its top
    set note "ace in the $::env(MODE) mode at $::env(CORNER), with sky130_fd_sc_hd at this corner and the SRAMs\
              at their typical view (TT_1p8V_25C), the only one that the kit has. The SRAM timing is therefore\
              the typical one, and the model is an estimate."
    set stream [open $::env(MODEL)]
    set text [read $stream]
    close $stream
    set text [string map [list {comment : "";} "comment : \"$note\";"] $text]
    set stream [open $::env(MODEL) w]
    puts -nonewline $stream "/* $note */\n$text"
    close $stream
}
