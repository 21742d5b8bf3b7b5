# Floorplan geometry of ace, shared by the pin, macro, blockage and tap scripts.
# The macros and pin spans come from an arrangement file (ACE_ARRANGEMENT), which places each
# macro by its own expression over the core's width and height.

namespace eval floorplan {
    variable kinds {
        wide sky130_sram_2kbyte_1rw1r_32x512_8
        narrow sky130_sram_1kbyte_1rw1r_32x256_8
        byte sky130_sram_1kbyte_1rw1r_8x1024_8
    }

    # Keep-out round every macro, in um
    variable halo 5.0

    # Top edges of the SRAMs sit this far above a multiple of the pitch, where their pins routed cleanly
    variable top_pitch 6.9
    variable top_offset 1.15

    # Filled by the arrangement
    variable outline {}
    variable channel_gap 60.0
    variable feedthrough_offset {}
    variable macros {}
    variable spans [dict create]
    variable centres [dict create]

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

    proc master_of {kind} {
        variable kinds
        if {![dict exists $kinds $kind]} {
            error "floorplan: no macro kind $kind"
        }
        return [dict get $kinds $kind]
    }

    # Width and height of a macro kind, for the arrangement's expressions
    proc w {kind} {
        return [lindex [master_size [master_of $kind]] 0]
    }

    proc h {kind} {
        return [lindex [master_size [master_of $kind]] 1]
    }

    # Commands of an arrangement file. Positions are the lower-left corner from the core's
    # lower-left, in um.
    proc outline {width height} {
        variable outline
        set outline [list $width $height]
    }

    # Read by the core sizing, which writes it to the flow's settings
    proc place_density {value} {
    }

    # Gaps and insets narrower than this beside a macro are kept for wires (soft blockages)
    proc channel_gap {width} {
        variable channel_gap
        set channel_gap $width
    }

    # Both feedthrough stages placed in the middle of the core, each this far west or east of it
    proc feedthrough_middle {offset} {
        variable feedthrough_offset
        set feedthrough_offset $offset
    }

    proc macro {pattern kind orient x y} {
        variable macros
        lappend macros [list $pattern [master_of $kind] $orient $x $y]
    }

    # Pins of a group along a west or east span (from, to in y) or centred on x on the north or south edge
    proc pin_span {group from to} {
        variable spans
        dict set spans $group [list $from $to]
    }

    proc pin_centre {group x} {
        variable centres
        dict set centres $group $x
    }

    # Reads the arrangement with the core's width and height in width and height
    proc arrange {} {
        variable macros
        variable spans
        variable centres
        variable channel_gap
        variable feedthrough_offset
        set macros {}
        set channel_gap 60.0
        set feedthrough_offset {}
        set spans [dict create]
        set centres [dict create]
        lassign [core] x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        if {![info exists ::env(ACE_ARRANGEMENT)]} {
            error "floorplan: ACE_ARRANGEMENT is not set"
        }
        source $::env(ACE_ARRANGEMENT)
    }

    # Lower-left corner of a macro on the die, the top edge snapped to the pitch where pins route
    proc origin {x y master} {
        variable top_pitch
        variable top_offset
        lassign [core] x0 y0 x1 y1
        set height [lindex [master_size $master] 1]
        set top [expr {$y0 + $y + $height}]
        set top [expr {round(($top - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
        return [list [snap [expr {$x0 + $x}]] [snap [expr {$top - $height}]]]
    }

    # Instances of a pattern and master; a pattern takes '.' or '/' between levels and the escapes of
    # a flat name (gen_lane\[1\].u_lane.u_bank0.u_sram)
    proc find {pattern master} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        return $found
    }
}
