# Rows cut round the macros, then well taps

source [file join [file dirname [info script]] floorplan.tcl]

# A piece of row under 14 um would get no tap, so none is kept
tapcell \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -distance 14 \
    -halo_width_x $floorplan::halo \
    -halo_width_y $floorplan::halo \
    -row_min_width 14

# The insets between a wide macro and the west or east core edge lose their rows and taps and become hard
# blockages, so that they carry wires alone. Soft, they kept the placer out but not the repairs: on r82
# and r83 placement's repair put 213 buffers into the west inset of the upper tier, and 229 nets had to
# leave it through 234 tracks. The north row's insets stay soft, since the tie cells of its macros'
# unused port-1 inputs stand there.
set block [ord::get_db_block]
lassign [floorplan::core] core_left core_bottom core_right core_top
set hardened 0
set inset_taps 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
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
    set wide 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" && [string match *32x512* [$master getName]]} {
            set macro [$inst getBBox]
            if {[$macro yMin] == $y0 && [$macro yMax] == $y1} {
                set wide 1
            }
        }
    }
    if {!$wide} {
        continue
    }
    # Rows that the macro's edges cut through stay, and the blockage stops at them
    foreach row [$block getRows] {
        set piece [$row getBBox]
        if {[$piece xMax] <= $x0 || [$piece xMin] >= $x1} {
            continue
        }
        if {[$piece yMin] < $y0 && [$piece yMax] > $y0} {
            set y0 [$piece yMax]
        }
        if {[$piece yMin] < $y1 && [$piece yMax] > $y1} {
            set y1 [$piece yMin]
        }
    }
    foreach inst [$block getInsts] {
        if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
            set cell [$inst getBBox]
            if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
                odb::dbInst_destroy $inst
            }
        }
    }
    foreach row [$block getRows] {
        set piece [$row getBBox]
        if {[$piece xMin] >= $x0 && [$piece xMax] <= $x1 && [$piece yMin] >= $y0 && [$piece yMax] <= $y1} {
            odb::dbRow_destroy $row
        }
    }
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    incr hardened

    # The row pieces left at the inset's ends lost the taps of the rows beside them, which also served
    # their wells: sign-off found five cells there on untapped wells and VDD in four pieces (r88). Each
    # such piece gets taps of its own, at its ends and at most 14 um apart.
    foreach row [$block getRows] {
        set piece [$row getBBox]
        if {[$piece xMax] <= $x0 || [$piece xMin] >= $x1 ||
                [$piece yMax] < $y0 - 4 * $row_height || [$piece yMin] > $y1 + 4 * $row_height} {
            continue
        }
        if {[$piece xMax] - [$piece xMin] > 2 * ($x1 - $x0)} {
            continue
        }
        foreach inst [$block getInsts] {
            if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
                set cell [$inst getBBox]
                if {[$cell xMin] >= [$piece xMin] && [$cell xMax] <= [$piece xMax] &&
                        [$cell yMin] >= [$piece yMin] && [$cell yMax] <= [$piece yMax]} {
                    odb::dbInst_destroy $inst
                }
            }
        }
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
        set site [[$row getSite] getWidth]
        set last [expr {[$piece xMax] - [$master getWidth]}]
        set spacing [expr {int([floorplan::dbu 13.0] / $site) * $site}]
        set positions {}
        for {set x [$piece xMin]} {$x < $last - $spacing / 2} {incr x $spacing} {
            lappend positions $x
        }
        lappend positions $last
        foreach x $positions {
            set tap [odb::dbInst_create $block $master "TAP_INSET_[incr inset_taps]"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x [$piece yMin]
            $tap setPlacementStatus FIRM
        }
    }
}
puts "tapcell: $hardened insets beside wide macros made hard, without rows; $inset_taps taps in the row pieces at their ends"
