# Floorplan geometry of ace, shared by the pin, macro and blockage scripts

namespace eval floorplan {
    # Macro rows from north: row, side, instance pattern, master, orientation.
    # Each pair is placed west to east in the order of the captured index. A pattern takes '.' or '/'
    # between levels and the escapes of a flat name (gen_lane\[1\].u_lane.u_bank0.u_sram).
    # Row 3 has no east pair: that slot holds logic.
    variable slots {
        1 west {^\\?gen_lane\\?\[2\\?\][./]u_lane[./]u_bank([01])[./]u_sram$} sky130_sram_2kbyte_1rw1r_32x512_8 MX
        1 east {^\\?u_chunk([01])[./]u_sram$}                            sky130_sram_1kbyte_1rw1r_32x256_8 R0
        2 west {^\\?gen_lane\\?\[1\\?\][./]u_lane[./]u_bank([01])[./]u_sram$} sky130_sram_2kbyte_1rw1r_32x512_8 MX
        2 east {^\\?u_ks([01])[./]u_sram$}                               sky130_sram_1kbyte_1rw1r_32x256_8 MX
        3 west {^\\?u_spec([01])[./]u_sram$}                             sky130_sram_2kbyte_1rw1r_32x512_8 R0
        4 west {^\\?gen_lane\\?\[0\\?\][./]u_lane[./]u_bank([01])[./]u_sram$} sky130_sram_2kbyte_1rw1r_32x512_8 R0
        4 east {^\\?u_pp([01])[./]u_sram$}                               sky130_sram_1kbyte_1rw1r_8x1024_8 R0
    }
    variable row_order {1 2 3 4}

    # Margins in um
    variable inset 25.0
    variable pair_gap 60.0
    variable halo 5.0

    # Logic bands from north: north above row 1, A, B and C between the rows, south below row 4.
    # Shares of the height that the macro rows leave, and least heights. Band B gets more than A and C
    # because lane 1's banks and the spectrum both face it with their read ports; 120 um bands did not route.
    variable band_order {north A B C south}
    variable band_share {north 120 A 150 B 195 C 150 south 90}
    variable band_min {north 120 A 150 B 195 C 150 south 90}

    # Least width of the column between the west and east pairs, which holds the core_clk trunk and the
    # wires that pass round row 2
    variable column_min 324.0

    # Top edges of the SRAMs sit this far above a multiple of the pitch, where their pins routed cleanly
    variable top_pitch 6.9
    variable top_offset 1.15

    proc um {dbu} {
        return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }

    proc dbu {um} {
        return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    }

    # Manufacturing grid of 5 nm
    proc snap {um} {
        return [expr {round($um / 0.005) * 0.005}]
    }

    proc core {} {
        set box [[ord::get_db_block] getCoreArea]
        return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    proc die {} {
        set box [[ord::get_db_block] getDieArea]
        return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    proc master_size {name} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "floorplan: no LEF for $name"
        }
        return [list [um [$master getWidth]] [um [$master getHeight]]]
    }

    # Height of a macro row, its tallest master
    proc row_height {row} {
        variable slots
        set height 0.0
        foreach {slot_row side pattern master orient} $slots {
            if {$slot_row eq $row} {
                set height [expr {max($height, [lindex [master_size $master] 1])}]
            }
        }
        return $height
    }

    # Band heights: each its share of the free height, but never under its least height
    proc bands {free} {
        variable band_share
        variable band_min
        set low 0.0
        set high [expr {$free}]
        for {set step 0} {$step < 60} {incr step} {
            set scale [expr {($low + $high) / 2.0}]
            set total 0.0
            foreach {band share} $band_share {
                set total [expr {$total + max([dict get $band_min $band], $share * $scale)}]
            }
            if {$total > $free} {
                set high $scale
            } else {
                set low $scale
            }
        }
        set heights [dict create]
        foreach {band share} $band_share {
            dict set heights $band [expr {max([dict get $band_min $band], $share * $low)}]
        }
        return $heights
    }

    # Bottom of each macro row and the y span of each band, stacked from the south
    proc rows {} {
        variable row_order
        variable band_order
        lassign [core] x0 y0 x1 y1
        set free [expr {$y1 - $y0}]
        foreach row $row_order {
            set free [expr {$free - [row_height $row]}]
        }
        set band [bands $free]
        set spans [dict create]
        set y $y0
        foreach row [lreverse $row_order] name [lrange [lreverse $band_order] 0 end-1] {
            set top [expr {$y + [dict get $band $name]}]
            dict set spans band_$name [list $y $top]
            dict set spans $row $top
            set y [expr {$top + [row_height $row]}]
        }
        dict set spans band_[lindex $band_order 0] [list $y $y1]
        return $spans
    }

    # Lower-left corner of a slot's macro, index 0 or 1 from the west
    proc slot_origin {row side master index} {
        variable inset
        variable pair_gap
        variable top_pitch
        variable top_offset
        lassign [core] x0 y0 x1 y1
        lassign [master_size $master] width height
        if {$side eq "west"} {
            set x [expr {$x0 + $inset + $index * ($width + $pair_gap)}]
        } else {
            set x [expr {$x1 - $inset - (2 - $index) * $width - (1 - $index) * $pair_gap}]
        }
        set bottom [dict get [rows] $row]
        set top [expr {$bottom + $height}]
        set top [expr {round(($top - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
        return [list [snap $x] [snap [expr {$top - $height}]]]
    }

    # Free x span between the west and east pairs of a row, to the core edge where a side has none
    proc column {row} {
        variable slots
        variable inset
        variable pair_gap
        lassign [core] x0 y0 x1 y1
        set left $x0
        set right $x1
        foreach {slot_row side pattern master orient} $slots {
            if {$slot_row ne $row} {
                continue
            }
            set width [lindex [master_size $master] 0]
            if {$side eq "west"} {
                set left [expr {$x0 + $inset + 2 * $width + $pair_gap}]
            } else {
                set right [expr {$x1 - $inset - 2 * $width - $pair_gap}]
            }
        }
        return [list $left $right]
    }

    # Whether a row has a pair on a side
    proc has_pair {row side} {
        variable slots
        foreach {slot_row slot_side pattern master orient} $slots {
            if {$slot_row eq $row && $slot_side eq $side} {
                return 1
            }
        }
        return 0
    }

    # Macros of a slot, found by master and instance name, as a dict index -> instance
    proc find_slot {pattern master} {
        set found [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master} {
                continue
            }
            if {[regexp $pattern [$inst getName] -> index]} {
                if {[dict exists $found $index]} {
                    error "floorplan: [$inst getName] and [[dict get $found $index] getName] fit one slot"
                }
                dict set found $index $inst
            }
        }
        return $found
    }
}
