# Feedthrough flops beside their pins: each bit's first stage beside its trk_in pin on the west edge and its
# second beside its trk_out pin on the east edge, so that only the bus between the stages crosses the die.
# Left to the placer, the first stages went to the east end on the 3,060 um outline, and trk_in took 2.2 ns
# of repeaters and the shift mode's hold cells, which missed func setup by 2.15 ns (r67).

source [file join [file dirname [info script]] capture.tcl]

namespace eval feedthrough {
    # Search for a free place up to this far from the pin, in um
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
                lassign [capture::box_centre [$bterm getBBox]] x y
                foreach row [rows_near $x $y] {
                    if {$row ni $rows} {
                        lappend rows $row
                    }
                }
            }
            set spans [capture::occupied $rows 0]

            foreach bterm $ports {
                set inst [flop_at $bterm]
                lassign [capture::box_centre [$bterm getBBox]] x y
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
        puts [format "feedthrough: %d flops beside their pins, the farthest %.1f um away" $placed $worst]
    }
}

if {[[feedthrough::flop_at [[ord::get_db_block] findBTerm {trk_in[0]}]] getPlacementStatus] in {NONE UNPLACED}} {
    feedthrough::place
}
