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
}
puts "tapcell: $hardened insets beside wide macros made hard, without rows"
