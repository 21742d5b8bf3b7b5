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

set rows [floorplan::rows]

# Keep the pins 5 um off the band edges, since the macros may sit up to 3.45 um into a band
proc pins::inside {span} {
    lassign $span bottom top
    return [list [expr {$bottom + 5.0}] [expr {$top - 5.0}]]
}

# North edge, centred on the column between the macro pairs of row 1.
# core_clk stands in the middle, where its trunk starts down the column.
set north [concat \
    [pins::bus scan_in 7 0] \
    scan_en test_mode \
    core_clk \
    core_rst_n scan_clk \
    [pins::bus scan_out 7 0]]
lassign [floorplan::column 1] left right
pins::row_of north $north [expr {($left + $right) / 2.0}] 4

# South edge, centred on the column of row 4, fe_clk between the halves of fe_data
set south [concat fe_rst_n fe_data\[3\] fe_data\[2\] fe_clk fe_data\[1\] fe_data\[0\]]
lassign [floorplan::column 4] left right
pins::row_of south $south [expr {($left + $right) / 2.0}] 8

# West edge, north band: the feedthrough inputs, trk_clk in the middle
set west_north [concat [pins::bus trk_in 143 72] trk_clk [pins::bus trk_in 71 0]]
pins::column_of west $west_north [pins::inside [dict get $rows band_north]]

# East edge, north band: the feedthrough outputs, on the tracks of their inputs
set east_north [concat [pins::bus trk_out 143 72] - [pins::bus trk_out 71 0]]
pins::column_of east $east_north [pins::inside [dict get $rows band_north]]

# West edge, band B: result port, beside the column where the result port stands
set west_b [concat res_valid [pins::bus res_data 63 0] res_ready]
pins::column_of west $west_b [pins::inside [dict get $rows band_B]]

# West edge, band C: time tag, beside the column where the snapshot unit stands
pins::column_of west [pins::bus tag_time 47 0] [pins::inside [dict get $rows band_C]]

# East edge, the logic slot beside row 3 between the keystream and the ping-pong: register port
set east_slot [list [expr {[dict get $rows 4] + [floorplan::row_height 4]}] [dict get $rows 2]]
set east_reg [concat reg_clk reg_rst_n reg_req reg_we \
    [pins::bus reg_addr 9 0] [pins::bus reg_wdata 31 0] \
    reg_ack [pins::bus reg_rdata 31 0]]
pins::column_of east $east_reg [pins::inside $east_slot]

# Every port has a place
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
}
