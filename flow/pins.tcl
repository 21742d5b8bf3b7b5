# Pin placement, every port written out in order on its edge

source [file join [file dirname [info script]] floorplan.tcl]

namespace eval pins {
    # Layers and tracks
    variable vertical met2
    variable vertical_pitch 0.46
    variable vertical_offset 0.23
    variable horizontal met3
    variable horizontal_pitch 0.68
    variable horizontal_offset 0.34

    # Bits of a bus from msb down to lsb
    proc bus {name msb lsb} {
        set bits {}
        for {set i $msb} {$i >= $lsb} {incr i -1} {
            lappend bits "$name\[$i\]"
        }
        return $bits
    }

    # Pins on the north or south edge, west to east, centred on x and pitch tracks apart
    proc row_of {edge names centre pitch} {
        variable vertical
        variable vertical_pitch
        variable vertical_offset
        lassign [floorplan::die] x0 y0 x1 y1
        set y [expr {$edge eq "north" ? $y1 - 0.5 : $y0 + 0.5}]
        set step [expr {$pitch * $vertical_pitch}]
        set start [expr {$centre - ([llength $names] - 1) * $step / 2.0}]
        set track [expr {round(($start - $vertical_offset) / $vertical_pitch)}]
        foreach name $names {
            set x [expr {$vertical_offset + $track * $vertical_pitch}]
            place_pin -pin_name $name -layer $vertical -location [list $x $y] -pin_size {0.14 1.0}
            incr track $pitch
        }
    }

    # Pins on the west or east edge, north to south, spread evenly over a y span.
    # A name of "-" keeps its track empty.
    proc column_of {edge names span} {
        variable horizontal
        variable horizontal_pitch
        variable horizontal_offset
        lassign [floorplan::die] x0 y0 x1 y1
        lassign $span bottom top
        set x [expr {$edge eq "west" ? $x0 + 0.5 : $x1 - 0.5}]
        set tracks [expr {int(($top - $bottom) / $horizontal_pitch)}]
        set count [llength $names]
        set pitch [expr {max(1, $tracks / ($count + 1))}]
        if {$pitch * ($count - 1) * $horizontal_pitch > $top - $bottom} {
            error "pins: $count pins do not fit between $bottom and $top on the $edge edge"
        }
        set middle [expr {($top + $bottom) / 2.0}]
        set first [expr {$middle + ($count - 1) * $pitch * $horizontal_pitch / 2.0}]
        set track [expr {round(($first - $horizontal_offset) / $horizontal_pitch)}]
        foreach name $names {
            set y [expr {$horizontal_offset + $track * $horizontal_pitch}]
            if {$name ne "-"} {
                place_pin -pin_name $name -layer $horizontal -location [list $x $y] -pin_size {1.0 0.3}
            }
            incr track [expr {-$pitch}]
        }
    }
}

floorplan::arrange

# Span of a side group on the die, 5 um inside the span that the arrangement gives
proc pins::span {group} {
    lassign [dict get $floorplan::spans $group] bottom top
    set offset [lindex [floorplan::core] 1]
    return [list [expr {$offset + $bottom + 5.0}] [expr {$offset + $top - 5.0}]]
}

proc pins::centre {group} {
    return [expr {[lindex [floorplan::core] 0] + [dict get $floorplan::centres $group]}]
}

# North edge: core_clk stands in the middle, where its trunk starts
set north [concat \
    [pins::bus scan_in 7 0] \
    scan_en test_mode \
    core_clk \
    core_rst_n scan_clk \
    [pins::bus scan_out 7 0]]
pins::row_of north $north [pins::centre north] 4

# South edge: fe_clk between the halves of fe_data
set south [concat fe_rst_n fe_data\[3\] fe_data\[2\] fe_clk fe_data\[1\] fe_data\[0\]]
pins::row_of south $south [pins::centre south] 8

# West edge: the feedthrough inputs with trk_clk in the middle, the result port, the time tag
set west_north [concat [pins::bus trk_in 143 72] trk_clk [pins::bus trk_in 71 0]]
pins::column_of west $west_north [pins::span west_north]
set west_middle [concat res_valid [pins::bus res_data 63 0] res_ready]
pins::column_of west $west_middle [pins::span west_middle]
pins::column_of west [pins::bus tag_time 47 0] [pins::span west_south]

# East edge: the feedthrough outputs on the tracks of their inputs, the register port
set east_north [concat [pins::bus trk_out 143 72] - [pins::bus trk_out 71 0]]
pins::column_of east $east_north [pins::span east_north]
set east_reg [concat reg_clk reg_rst_n reg_req reg_we \
    [pins::bus reg_addr 9 0] [pins::bus reg_wdata 31 0] \
    reg_ack [pins::bus reg_rdata 31 0]]
pins::column_of east $east_reg [pins::span east_south]

# Every port has a place
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
}
