# Soft blockages over the channel of each macro pair and over the insets

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
lassign [floorplan::core] core_left core_bottom core_right core_top

set count 0
foreach {row side pattern master orient} $floorplan::slots {
    set boxes {}
    dict for {index inst} [floorplan::find_slot $pattern $master] {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [lsort -integer -index 0 $boxes] west east
    lassign $west west_left west_bottom west_right west_top
    lassign $east east_left east_bottom east_right east_top

    # Channel between the pair
    set spans [list [list $west_right $east_left \
        [expr {min($west_bottom, $east_bottom)}] [expr {max($west_top, $east_top)}]]]

    # Inset between the outer macro and the core edge
    if {$side eq "west"} {
        lappend spans [list [floorplan::dbu $core_left] $west_left $west_bottom $west_top]
    } else {
        lappend spans [list $east_right [floorplan::dbu $core_right] $east_bottom $east_top]
    }

    foreach span $spans {
        lassign $span x0 x1 y0 y1
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
        incr count
    }
}
puts "blockages: $count soft blockages over channels and insets"
