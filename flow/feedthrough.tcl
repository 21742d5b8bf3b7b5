# Feedthrough flops in the middle of the upper band, each bit's two stages side by side at its pins'
# height, so that trk_in and trk_out each cross half the die. Left to the placer, the first stages went
# to the east end on the 3,060 um outline, and trk_in took 2.2 ns of repeaters and the shift mode's hold
# cells, which missed func setup by 2.15 ns (r67). With each stage beside its own pin the trk_clk tree
# spanned the die and reached its registers in shift after the core registers, and the hold cells on
# trk_in cost func setup 3.31 ns (r70). Release 1.2 had both stages near the middle, where the placer
# left them.

source [file join [file dirname [info script]] capture.tcl]

namespace eval feedthrough {
    # Search for a free place up to this far from the wanted one, in um
    variable reach 100.0

    proc block {} {
        return [ord::get_db_block]
    }

    proc flop {master} {
        return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm D] ne "NULL"}]
    }

    # The flop whose D pin the port drives, or whose Q drives the port, with nothing between
    proc flop_at {bterm} {
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![flop [$inst getMaster]]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {([$bterm getIoType] eq "INPUT" && $pin eq "D") || ([$bterm getIoType] eq "OUTPUT" && $pin eq "Q")} {
                return $inst
            }
        }
        error "feedthrough: no flop straight at [$bterm getName]"
    }

    # Wanted place of a port's flop: its stage's column at the pin's height, kept below the north row
    proc wanted {bterm} {
        set offset $floorplan::feedthrough_offset
        lassign [floorplan::core] x0 y0 x1 y1
        lassign [capture::box_centre [$bterm getBBox]] px py
        set side [expr {[$bterm getIoType] eq "INPUT" ? -1 : 1}]
        set x [floorplan::dbu [expr {($x0 + $x1) / 2.0 + $side * $offset}]]
        variable macros
        if {![info exists macros]} {
            set macros {}
            foreach inst [[block] getInsts] {
                if {[[$inst getMaster] getType] eq "BLOCK"} {
                    set box [$inst getBBox]
                    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }

        # Below a macro that stands over the column at or just above the pin's height
        set y $py
        foreach box $macros {
            lassign $box left bottom right top
            if {$left <= $x && $right >= $x && $top > $py && $bottom - 2 * [floorplan::dbu $offset] < $py} {
                set y [expr {min($y, $bottom - [floorplan::dbu $offset])}]
            }
        }
        return [list $x $y]
    }

    # Rows within reach of a pin's height that reach within reach of its x
    proc rows_near {x y} {
        variable reach
        set limit [floorplan::dbu $reach]
        set found {}
        foreach row [[block] getRows] {
            set box [$row getBBox]
            set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
            if {$dy <= $limit && $dx <= $limit} {
                lappend found [list $dy $row]
            }
        }
        return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
    }

    proc place {} {
        variable reach
        set saved $capture::reach
        set capture::reach $reach
        set placed 0
        set worst 0.0
        foreach pattern {{trk_in\[*\]} {trk_out\[*\]}} {
            set ports {}
            foreach bterm [[block] getBTerms] {
                if {[string match $pattern [$bterm getName]]} {
                    lappend ports $bterm
                }
            }

            # Rows near the edge, with what already stands in them, once for the whole side
            set rows {}
            foreach bterm $ports {
                lassign [wanted $bterm] x y
                foreach row [rows_near $x $y] {
                    if {$row ni $rows} {
                        lappend rows $row
                    }
                }
            }
            set spans [capture::occupied $rows 0]

            foreach bterm $ports {
                set inst [flop_at $bterm]
                lassign [wanted $bterm] x y
                set near [rows_near $x $y]
                set best [capture::nearest $inst $near $spans $x $y]
                if {$best eq ""} {
                    error "feedthrough: no free place for [$inst getName] within $reach um of [$bterm getName]"
                }
                lassign $best row left distance
                dict set spans $row [capture::put $inst $row [dict get $spans $row] \
                    [expr {$left + [[$inst getMaster] getWidth] / 2.0}] $x FIRM]
                set worst [expr {max($worst, [floorplan::um $distance])}]
                incr placed
            }
        }
        set capture::reach $saved
        puts [format "feedthrough: %d flops in the middle of the band, the farthest %.1f um from its wanted place" $placed $worst]
    }
}

# Only where the arrangement asks for it; elsewhere the placer places the stages
floorplan::arrange
if {$floorplan::feedthrough_offset ne "" &&
        [[feedthrough::flop_at [[ord::get_db_block] findBTerm {trk_in[0]}]] getPlacementStatus] in {NONE UNPLACED}} {
    feedthrough::place
}
