# Macro placement from the arrangement

source [file join [file dirname [info script]] floorplan.tcl]

floorplan::arrange

set placed {}
foreach entry $floorplan::macros {
    lassign $entry pattern master orient x y
    set found [floorplan::find $pattern $master]
    if {[llength $found] != 1} {
        error "macros: [llength $found] $master match $pattern, expected one"
    }
    set inst [lindex $found 0]
    lassign [floorplan::origin $x $y $master] left bottom
    $inst setOrient $orient
    $inst setLocation [floorplan::dbu $left] [floorplan::dbu $bottom]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "macros: %-40s %-3s at %9.3f %9.3f" [$inst getName] $orient $left $bottom]
}

# Every macro has a place, inside the core and clear of the others by two halos
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    if {[lsearch -exact $placed $inst] < 0} {
        error "macros: [$inst getName] ([[$inst getMaster] getName]) has no place in the arrangement"
    }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [floorplan::um [$box xMin]] [floorplan::um [$box yMin]] \
        [floorplan::um [$box xMax]] [floorplan::um [$box yMax]]]
}
lassign [floorplan::core] core_left core_bottom core_right core_top
set clearance [expr {2 * $floorplan::halo}]
foreach box $boxes {
    lassign $box name left bottom right top
    if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
        error "macros: $name reaches outside the core"
    }
    foreach other $boxes {
        lassign $other other_name other_left other_bottom other_right other_top
        if {$other_name eq $name} {
            continue
        }
        set dx [expr {max($other_left - $right, $left - $other_right)}]
        set dy [expr {max($other_bottom - $top, $bottom - $other_top)}]
        if {max($dx, $dy) < $clearance - 0.01} {
            error "macros: $name and $other_name are [format %.2f [expr {max($dx, $dy)}]] um apart"
        }
    }
}
