# Floorplan geometry of ace, shared by the pin, macro and blockage scripts

namespace eval floorplan {
    # Rows from north: row, side, instance pattern, master, orientation.
    # Each pair is placed west to east in the order of the captured index. A pattern takes '.' or '/'
    # between levels and the escapes of a flat name (gen_lane\[1\].u_lane.u_bank0.u_sram).
    variable slots {
        N west {^\\?gen_lane\\?\[1\\?\][./]u_lane[./]u_bank([01])[./]u_sram$} sky130_sram_2kbyte_1rw1r_32x512_8 MX
        N east {^\\?u_chunk([01])[./]u_sram$}                            sky130_sram_1kbyte_1rw1r_32x256_8 R0
        M west {^\\?u_spec([01])[./]u_sram$}                             sky130_sram_2kbyte_1rw1r_32x512_8 R0
        M east {^\\?u_ks([01])[./]u_sram$}                               sky130_sram_1kbyte_1rw1r_32x256_8 MX
        S west {^\\?gen_lane\\?\[0\\?\][./]u_lane[./]u_bank([01])[./]u_sram$} sky130_sram_2kbyte_1rw1r_32x512_8 R0
        S east {^\\?u_pp([01])[./]u_sram$}                               sky130_sram_1kbyte_1rw1r_8x1024_8 R0
    }

    # Margins in um
    variable inset 25.0
    variable pair_gap 60.0
    variable halo 5.0

    # Logic bands from north: shares of the height that the macro rows leave, and least heights.
    # Smaller bands and column than these left the placement unroutable or far off the clock
    # (see the flow's README), so the planned floorplan is the least one.
    variable band_share {north 120 A 195 B 195 south 90}
    variable band_min {north 120 A 195 B 195 south 90}

    # Least width of the column between the macro pairs of rows N and M, which holds the core_clk trunk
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

    # Bottom of each macro row and the y span of each band
    proc rows {} {
        lassign [core] x0 y0 x1 y1
        set free [expr {($y1 - $y0) - [row_height N] - [row_height M] - [row_height S]}]
        set band [bands $free]
        set south [expr {$y0 + [dict get $band south]}]
        set middle [expr {$south + [row_height S] + [dict get $band B]}]
        set north [expr {$middle + [row_height M] + [dict get $band A]}]
        return [dict create \
            N $north M $middle S $south \
            band_north [list [expr {$north + [row_height N]}] $y1] \
            band_A [list [expr {$middle + [row_height M]}] $north] \
            band_B [list [expr {$south + [row_height S]}] $middle] \
            band_south [list $y0 $south]]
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

    # Free x span between the west and east pairs of a row
    proc column {row} {
        variable slots
        variable inset
        variable pair_gap
        lassign [core] x0 y0 x1 y1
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
