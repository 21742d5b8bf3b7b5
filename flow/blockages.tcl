# Soft blockages over the narrow gaps between macros side by side, and over the insets to the west and
# east core edges. Channels above and below a macro stay open for the registers beside its pins.

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
lassign [floorplan::core] core_left core_bottom core_right core_top

# A gap narrower than the arrangement's channel_gap (60 um unless it says) is kept for the wires that
# reach the pins on the macros' sides and for the traffic between bands
floorplan::arrange
set narrow $floorplan::channel_gap

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {floorplan::um $value}]
    }
}

proc blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [floorplan::dbu $x0] [floorplan::dbu $y0] [floorplan::dbu $x1] [floorplan::dbu $y1]]
    $blockage setSoft
}

set count 0
foreach box $boxes {
    lassign $box left bottom right top

    # East of each macro, to the nearest macro beside it or the east core edge
    set east $core_right
    foreach other $boxes {
        lassign $other other_left other_bottom other_right other_top
        if {$other_left >= $right && $other_bottom < $top && $other_top > $bottom} {
            set east [expr {min($east, $other_left)}]
        }
    }
    if {$east > $right && $east - $right < $narrow} {
        blockage $right $bottom $east $top
        incr count
    }

    # West inset
    if {$left > $core_left && $left - $core_left < $narrow} {
        blockage $core_left $bottom $left $top
        incr count
    }
}
puts "blockages: $count soft blockages over gaps and insets"
