# Soft blockages over the channels between paired macros and over the insets

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
lassign [floorplan::core] core_left core_bottom core_right core_top

# Macro boxes of each row, west to east
set boxes [dict create]
foreach {row side pattern master orient} $floorplan::slots {
    dict for {index inst} [floorplan::find_slot $pattern $master] {
        set box [$inst getBBox]
        dict lappend boxes $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The column in the middle of a row carries logic, so only gaps up to twice the pair gap count as channels
set channel_limit [floorplan::dbu [expr {2 * $floorplan::pair_gap}]]
set count 0
dict for {row row_boxes} $boxes {
    set row_boxes [lsort -integer -index 0 $row_boxes]
    set spans {}
    lassign [lindex $row_boxes 0] left bottom right top
    lappend spans [list [floorplan::dbu $core_left] $left $bottom $top]
    foreach west [lrange $row_boxes 0 end-1] east [lrange $row_boxes 1 end] {
        lassign $west west_left west_bottom west_right west_top
        lassign $east east_left east_bottom east_right east_top
        if {$east_left - $west_right <= $channel_limit} {
            lappend spans [list $west_right $east_left \
                [expr {min($west_bottom, $east_bottom)}] [expr {max($west_top, $east_top)}]]
        }
    }
    lassign [lindex $row_boxes end] left bottom right top
    lappend spans [list $right [floorplan::dbu $core_right] $bottom $top]
    foreach span $spans {
        lassign $span x0 x1 y0 y1
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
        incr count
    }
}
puts "blockages: $count soft blockages over channels and insets"
