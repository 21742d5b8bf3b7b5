# Macro placement: four rows of SRAM pairs in the west field, three in the east

source [file join [file dirname [info script]] floorplan.tcl]

# The core must leave the column and the least bands, to within the 0.05 um that sizing rounds off
foreach row $floorplan::row_order {
    if {![floorplan::has_pair $row east]} {
        continue
    }
    lassign [floorplan::column $row] left right
    if {$right - $left < $floorplan::column_min} {
        error "macros: the column of row $row is [expr {$right - $left}] um wide, under $floorplan::column_min"
    }
}
set rows [floorplan::rows]
foreach band $floorplan::band_order {
    lassign [dict get $rows band_$band] bottom top
    if {$top - $bottom < [dict get $floorplan::band_min $band] - 0.05} {
        error "macros: band $band is [expr {$top - $bottom}] um high, under its least height"
    }
}

set placed {}
foreach {row side pattern master orient} $floorplan::slots {
    set pair [floorplan::find_slot $pattern $master]
    if {[lsort [dict keys $pair]] ne {0 1}} {
        error "macros: row $row $side expects two $master matching $pattern, found [dict size $pair]"
    }
    dict for {index inst} $pair {
        lassign [floorplan::slot_origin $row $side $master $index] x y
        $inst setOrient $orient
        $inst setLocation [floorplan::dbu $x] [floorplan::dbu $y]
        $inst setPlacementStatus FIRM
        lappend placed $inst
        puts [format "macros: %-40s %-3s at %9.3f %9.3f" [$inst getName] $orient $x $y]
    }
}

# Every macro has a slot
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [lsearch -exact $placed $inst] < 0} {
        error "macros: [$inst getName] ([[$inst getMaster] getName]) has no slot"
    }
}
