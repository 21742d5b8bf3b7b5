# Well taps for the row pieces at the ends of the hardened insets, on the routed layout

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The insets beside the wide macros lose their rows with the taps in them (flow/tapcell.tcl), and those
# taps had also served the wells of the rows kept at each end of an inset. The repair stage puts taps
# into those pieces on the routed layout (flow/eco.tcl, inset_taps). This stage, after the route and
# before the filler cells, checks that every point of each piece lies within reach of a tap, and where
# one does not, adds a tap on a free site; it fails where there is none. A tap has no signal pin and
# only the rails on met1, so nothing moves and nothing is routed again.
set reach 14.5
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_width [$tap_master getWidth]

# Supplies and placement status of the taps that tapcell put in
set power ""
set ground ""
set status ""
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set power [[$inst findITerm VPWR] getNet]
        set ground [[$inst findITerm VGND] getNet]
        set status [$inst getPlacementStatus]
        break
    }
}
if {$power eq "" || $power eq "NULL" || $ground eq "NULL"} {
    error "inset_taps: no connected tap cell to take the supplies from"
}

# Occupied spans of each row, by its bottom edge
set spans [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Taps already in each row, by its bottom edge
set taps [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master && [$inst isPlaced]} {
        dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}

proc free_at {spans y x width} {
    if {![dict exists $spans $y]} {
        return 1
    }
    foreach span [dict get $spans $y] {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
            return 0
        }
    }
    return 1
}

# The hardened insets are the hard blockages at the west and east core edges
set core [$block getCoreArea]
set added 0
set pieces 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
        continue
    }
    foreach row [$block getRows] {
        set piece [$row getBBox]
        if {[$piece xMin] < [$box xMin] || [$piece xMax] > [$box xMax]} {
            continue
        }
        if {[$piece yMin] != [$box yMax] && [$piece yMax] != [$box yMin]} {
            continue
        }
        incr pieces
        set site [[$row getSite] getWidth]
        set left [$piece xMin]
        set right [$piece xMax]
        set y [$piece yMin]
        # Cover the piece from its west end with the taps that are there, and where none is within
        # reach of the first point not yet covered, with one on the free site farthest east that is
        set reach_dbu [expr {round($reach * $dbu)}]
        set covered $left
        while {$covered < $right} {
            # A tap already there, the farthest east within reach of the first point not yet covered
            set found ""
            if {[dict exists $taps $y]} {
                foreach x [dict get $taps $y] {
                    if {abs($x - $covered) <= $reach_dbu && ($found eq "" || $x > $found)} {
                        set found $x
                    }
                }
            }
            if {$found ne ""} {
                set covered [expr {$found + $reach_dbu + 1}]
                continue
            }
            set best ""
            for {set x $left} {$x + $tap_width <= $right} {incr x $site} {
                if {$x - $covered > $reach_dbu} {
                    break
                }
                if {[free_at $spans $y $x $tap_width]} {
                    set best $x
                }
            }
            if {$best eq "" || $best < $covered - $reach_dbu} {
                error [format "inset_taps: no free site within %.1f um of (%.2f, %.2f) in the row piece %.2f to %.2f um" \
                           $reach [expr {double($covered) / $dbu}] [expr {double($y) / $dbu}] \
                           [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
            }
            set x $best
            set tap [odb::dbInst_create $block $tap_master "TAP_inset_late_$added"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x $y
            $tap setPlacementStatus $status
            [$tap findITerm VPWR] connect $power
            [$tap findITerm VGND] connect $ground
            dict lappend spans $y [list $x [expr {$x + $tap_width}]]
            puts [format "inset_taps: TAP_inset_late_%d at (%.2f, %.2f) in the piece %.2f to %.2f um" \
                      $added [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                      [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
            incr added
            set covered [expr {$x + $reach_dbu + 1}]
        }
    }
}
if {$pieces == 0} {
    error "inset_taps: no row piece at the end of a hardened inset"
}
puts "inset_taps: $pieces row pieces at the ends of the hardened insets covered, $added taps added"

write_db $::env(OUT_DB)
