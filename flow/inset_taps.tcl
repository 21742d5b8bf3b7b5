# Taps for the row pieces at the ends of the hardened insets, before detailed placement. The rows taken
# out of an inset had carried the taps that also served the wells of the pieces beside them, and sign-off
# found five cells there on untapped wells and VDD in four pieces (r88). Each such piece gets taps at both
# ends and at most 13 um apart; they go in after global placement, so that the placement stays as it was
# (taps added with the floorplan moved the whole placement, r90), and detailed placement moves the cells
# off their sites.

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
lassign [floorplan::core] core_left core_bottom core_right core_top
set master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
        lappend taps [$inst getBBox]
    }
}

set added 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {abs([floorplan::um $x0] - $core_left) >= 0.01 && abs([floorplan::um $x1] - $core_right) >= 0.01} {
        continue
    }
    foreach row [$block getRows] {
        set piece [$row getBBox]
        if {[$piece xMax] <= $x0 || [$piece xMin] >= $x1 ||
                [$piece yMax] < $y0 - 4 * $row_height || [$piece yMin] > $y1 + 4 * $row_height} {
            continue
        }
        if {[$piece xMax] - [$piece xMin] > 2 * ($x1 - $x0)} {
            continue
        }
        set site [[$row getSite] getWidth]
        set width [$master getWidth]
        set last [expr {[$piece xMax] - $width}]
        set spacing [expr {int([floorplan::dbu 13.0] / $site) * $site}]
        set positions {}
        for {set x [$piece xMin]} {$x < $last - $spacing / 2} {incr x $spacing} {
            lappend positions $x
        }
        lappend positions $last
        foreach x $positions {
            set free 1
            foreach tap $taps {
                if {[$tap yMin] == [$piece yMin] && $x < [$tap xMax] && $x + $width > [$tap xMin]} {
                    set free 0
                }
            }
            if {!$free} {
                continue
            }
            set tap [odb::dbInst_create $block $master "TAP_INSET_[incr added]"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x [$piece yMin]
            $tap setPlacementStatus FIRM
            lappend taps [$tap getBBox]
        }
    }
}
puts "inset_taps: $added taps in the row pieces at the ends of the hardened insets"
