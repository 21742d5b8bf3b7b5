# fe_data capture flops and port buffers beside their pins, their data nets kept from repair, and the local fe_clk tree

source [file join [file dirname [info script]] clock_tree.tcl]

namespace eval capture {
    # Search for a free place up to this far from the wanted one, in um
    variable reach 60.0
    variable rise_cell sky130_fd_sc_hd__clkbuf_8
    variable fall_cell sky130_fd_sc_hd__clkinv_8
    variable branch_cell sky130_fd_sc_hd__clkbuf_16
    # Sign-off wants a buffer at every switching port. One buffer a lane, the same cell in each, drives
    # the two D pins and a few um of wire with edges far inside the slew limit, and its delay hardly
    # depends on where the lane's flops stand, so the lanes stay matched.
    variable port_cell sky130_fd_sc_hd__buf_4

    proc block {} {
        return [ord::get_db_block]
    }

    proc ports {} {
        set found {}
        foreach bterm [[block] getBTerms] {
            if {[string match {fe_data\[*\]} [$bterm getName]]} {
                lappend found $bterm
            }
        }
        if {[llength $found] == 0} {
            error "capture: no fe_data port"
        }
        return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
    }

    proc box_centre {box} {
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Source of a net behind buffers and inverters: {cell ITERM inversions} or {port BTERM inversions}
    proc source_of {net} {
        set inversions 0
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                return [list port [lindex [$net getBTerms] 0] $inversions]
            }
            set master [[[$driver getInst] getMaster] getName]
            if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
                set net [[[$driver getInst] findITerm A] getNet]
            } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
                set net [[[$driver getInst] findITerm A] getNet]
                set inversions [expr {!$inversions}]
            } else {
                return [list cell $driver $inversions]
            }
        }
        error "capture: no clock source within 32 cells of [$net getName]"
    }

    # Port buffer of a port: the one cell of port_cell that its net drives, or "" while there is none
    proc port_buffer {port} {
        variable port_cell
        set iterms [[$port getNet] getITerms]
        if {[llength $iterms] != 1} {
            return ""
        }
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $port_cell || [[$iterm getMTerm] getName] ne "A"} {
            return ""
        }
        return $inst
    }

    # Capture flops of each port, the flops whose D the port drives with nothing between or through
    # its port buffer alone, as {port rise fall buffer} in the order of the ports
    proc flops {} {
        set lanes {}
        foreach port [ports] {
            set rise ""
            set fall ""
            set buffer [port_buffer $port]
            set net [expr {$buffer eq "" ? [$port getNet] : [[$buffer findITerm X] getNet]}]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$inst eq $buffer} {
                    continue
                }
                if {![regexp {__s?e?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} {
                    error "capture: [$port getName] reaches [$inst getName]/[[$iterm getMTerm] getName], which is no flop's D"
                }
                set edge [expr {[lindex [source_of [[$inst findITerm CLK] getNet]] 2] ? "fall" : "rise"}]
                if {[set $edge] ne ""} {
                    error "capture: [$port getName] reaches two $edge-edge flops"
                }
                set $edge $inst
            }
            if {$rise eq "" || $fall eq ""} {
                error "capture: [$port getName] lacks a flop on one edge"
            }
            lappend lanes [list $port $rise $fall $buffer]
        }
        set buffered [llength [lsearch -all -not -exact [lmap lane $lanes {lindex $lane 3}] ""]]
        if {$buffered != 0 && $buffered != [llength $lanes]} {
            error "capture: $buffered of [llength $lanes] fe_data pins have a port buffer"
        }
        return $lanes
    }

    # The router's repairs leave the nets from pin to D and the port buffers as they are
    proc protect {} {
        set names {}
        foreach lane [flops] {
            lassign $lane port rise fall buffer
            [$port getNet] setDoNotTouch 1
            if {$buffer ne ""} {
                $buffer setDoNotTouch 1
                [[$buffer findITerm X] getNet] setDoNotTouch 1
            }
            lappend names [$port getName]
        }
        puts "capture: nets of $names kept from repair"
    }

    # Rows of the core going inwards from the edge that holds the pins, each piece that covers x
    proc rows_inwards {x} {
        set die [[block] getDieArea]
        lassign [box_centre [[lindex [ports] 0] getBBox]] px py
        if {$py - [$die yMin] < [$die yMax] - $py} {
            set edge south
        } else {
            set edge north
        }
        if {min($px - [$die xMin], [$die xMax] - $px) < min($py - [$die yMin], [$die yMax] - $py)} {
            error "capture: the fe_data pins are on the west or east edge, where the rows do not face them"
        }
        set found {}
        foreach row [[block] getRows] {
            set box [$row getBBox]
            if {[$box xMin] <= $x && [$box xMax] >= $x} {
                lappend found [list [$box yMin] $row]
            }
        }
        set order [expr {$edge eq "south" ? "-increasing" : "-decreasing"}]
        return [lmap item [lsort -integer $order -index 0 $found] {lindex $item 1}]
    }

    # Occupied spans of each row, {x0 x1} in dbu: placed cells (or only fixed ones) and hard blockages
    proc occupied {rows fixed_only} {
        set spans {}
        foreach row $rows {
            dict set spans $row {}
        }
        set boxes {}
        foreach inst [[block] getInsts] {
            set status [$inst getPlacementStatus]
            if {$status in {NONE UNPLACED} || ($fixed_only && ![$inst isFixed])} {
                continue
            }
            lappend boxes [$inst getBBox]
        }
        foreach blockage [[block] getBlockages] {
            if {![$blockage isSoft]} {
                lappend boxes [$blockage getBBox]
            }
        }
        foreach box $boxes {
            foreach row $rows {
                set area [$row getBBox]
                if {[$box yMin] < [$area yMax] && [$box yMax] > [$area yMin] &&
                        [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]} {
                    dict lappend spans $row [list [$box xMin] [$box xMax]]
                }
            }
        }
        return $spans
    }

    # Puts a cell on the free sites of a row nearest to a wanted centre, in the row's orientation.
    # Ties go to the side of toward. Returns the row's spans with the cell added.
    proc put {inst row spans centre toward status} {
        variable reach
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set width [[$inst getMaster] getWidth]
        set wanted [expr {round(($centre - $width / 2.0 - [$box xMin]) / double($site))}]
        set limit [expr {int([floorplan::dbu $reach] / $site)}]
        set first [expr {$toward >= $centre ? 1 : -1}]
        for {set step 0} {$step <= $limit} {incr step} {
            foreach sign [list $first [expr {-$first}]] {
                set x [expr {[$box xMin] + ($wanted + $sign * $step) * $site}]
                if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                    continue
                }
                set free 1
                foreach span $spans {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x [$box yMin]
                    $inst setPlacementStatus $status
                    return [concat $spans [list [list $x [expr {$x + $width}]]]]
                }
            }
        }
        error "capture: no free place for [$inst getName] within $reach um in [$row getName]"
    }

    # Centre of the group: the fe_clk pin where it stands between the data pins, else their middle
    proc centre {} {
        set xs [lmap port [ports] {lindex [box_centre [$port getBBox]] 0}]
        set low [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        set clock [[block] findBTerm fe_clk]
        if {$clock ne "NULL"} {
            set x [lindex [box_centre [$clock getBBox]] 0]
            if {$x > $low && $x < $high} {
                return $x
            }
        }
        return [expr {($low + $high) / 2}]
    }

    # Before global placement: the rising-edge flops in the first row inside the pins, the falling-edge
    # flops in the second, both in the order of their pins across the edge, and the clock mux in the
    # third, all about the centre and firm
    proc place {} {
        set sorted [lsort -integer -index 1 [lmap lane [flops] {
            list $lane [lindex [box_centre [[lindex $lane 0] getBBox]] 0]
        }]]
        set lanes [lmap item $sorted {lindex $item 0}]
        set centre [centre]
        set rows [lrange [rows_inwards $centre] 0 2]
        if {[llength $rows] < 3} {
            error "capture: fewer than three rows cover x = [floorplan::um $centre] um"
        }
        set spans [occupied $rows 1]
        set middle [expr {([llength $lanes] - 1) / 2.0}]

        # Inner lanes first, so that they take the places nearest their pins
        set order {}
        for {set position 0} {$position < [llength $lanes]} {incr position} {
            lappend order [list $position [expr {abs($position - $middle)}]]
        }
        set order [lsort -real -index 1 $order]
        foreach row [lrange $rows 0 1] index {1 2} {
            set row_spans [dict get $spans $row]
            foreach item $order {
                set position [lindex $item 0]
                set inst [lindex $lanes $position $index]
                set wanted [expr {$centre + ($position - $middle) * [[$inst getMaster] getWidth]}]
                set row_spans [put $inst $row $row_spans $wanted $centre FIRM]
            }
            dict set spans $row $row_spans
        }

        lassign [source_of [[[lindex $lanes 0 1] findITerm CLK] getNet]] kind mux
        if {$kind eq "cell"} {
            set inst [$mux getInst]
            put $inst [lindex $rows 2] [dict get $spans [lindex $rows 2]] $centre $centre FIRM
            puts [format "capture: %s at (%.2f, %.2f) um" [$inst getName] \
                      {*}[lmap value [$inst getLocation] {floorplan::um $value}]]
        }
        foreach lane $lanes {
            lassign [box_centre [[lindex $lane 0] getBBox]] px py
            foreach inst [lrange $lane 1 2] {
                lassign [box_centre [$inst getBBox]] x y
                puts [format "capture: %s at (%.2f, %.2f) um, %.1f um from %s" [$inst getName] \
                          {*}[lmap value [$inst getLocation] {floorplan::um $value}] \
                          [floorplan::um [expr {abs($x - $px) + abs($y - $py)}]] [[lindex $lane 0] getName]]
            }
        }
    }

    # Free place for a cell nearest a point, over a few rows: {row x distance} in dbu, or {} if none
    # lies within reach
    proc nearest {inst rows spans x y} {
        variable reach
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set limit [floorplan::dbu $reach]
        set best {}
        foreach row $rows {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set distance_y [expr {abs([$box yMin] + $height / 2.0 - $y)}]
            set wanted [expr {round(($x - $width / 2.0 - [$box xMin]) / double($site))}]
            for {set step 0} {$step * $site + $distance_y <= $limit} {incr step} {
                set found ""
                foreach sign {-1 1} {
                    set left [expr {[$box xMin] + ($wanted + $sign * $step) * $site}]
                    if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                        continue
                    }
                    set free 1
                    foreach span [dict get $spans $row] {
                        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set found $left
                        break
                    }
                }
                if {$found ne ""} {
                    set distance [expr {abs($found + $width / 2.0 - $x) + $distance_y}]
                    if {$best eq "" || $distance < [lindex $best 2]} {
                        set best [list $row $found $distance]
                    }
                    break
                }
            }
        }
        return $best
    }

    # After the tree: a port buffer between each pin and its two flops, on the free place nearest the pin
    # in the first four rows, firm. The buffers go in only now, because buffers placed with the flops
    # before global placement moved the placement, and the repair stage's reroutes then stopped
    # converging (r34 to r37).
    proc buffer_ports {} {
        variable port_cell
        variable reach
        set master [[ord::get_db] findMaster $port_cell]
        set lanes [flops]
        if {[lindex $lanes 0 3] ne ""} {
            return
        }
        set rows [lrange [rows_inwards [centre]] 0 3]
        set spans [occupied $rows 0]

        # Inner lanes first, as for the flops
        set sorted [lsort -integer -index 1 [lmap lane $lanes {
            list $lane [lindex [box_centre [[lindex $lane 0] getBBox]] 0]
        }]]
        set lanes [lmap item $sorted {lindex $item 0}]
        set middle [expr {([llength $lanes] - 1) / 2.0}]
        set order {}
        for {set position 0} {$position < [llength $lanes]} {incr position} {
            lappend order [list $position [expr {abs($position - $middle)}]]
        }

        foreach item [lsort -real -index 1 $order] {
            lassign [lindex $lanes [lindex $item 0]] port rise fall
            set name [string map {[ _ ] {}} [$port getName]]
            set buffer [odb::dbInst_create [block] $master ${name}_buffer]
            set inner [odb::dbNet_create [block] ${name}_buffered]
            # The router refuses to edit a dont-touch net, so the pin's net is freed and kept again below
            [$port getNet] setDoNotTouch 0
            foreach flop [list $rise $fall] {
                set iterm [$flop findITerm D]
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect [$port getNet]
            [$buffer findITerm X] connect $inner

            lassign [box_centre [$port getBBox]] px py
            set place [nearest $buffer $rows $spans $px $py]
            if {$place eq ""} {
                error "capture: no free place for [$buffer getName] within $reach um of [$port getName]"
            }
            lassign $place row x distance
            $buffer setOrient [$row getOrient]
            $buffer setLocation $x [[$row getBBox] yMin]
            $buffer setPlacementStatus FIRM
            dict lappend spans $row [list $x [expr {$x + [$master getWidth]}]]
            puts [format "capture: %s at (%.2f, %.2f) um, %.1f um from %s" [$buffer getName] \
                      {*}[lmap value [$buffer getLocation] {floorplan::um $value}] [floorplan::um $distance] [$port getName]]
        }
        protect
    }

    # After the tree builder: fe_clk from its mux to the rising-edge flops through one buffer and to the
    # falling-edge flops through one inverter, both set about the centre beside the mux, and the rest of
    # its sinks on a branch of their own. The builder's cells and the inverters that the flow copied out
    # to the falling-edge flops are taken out first.
    proc tree {} {
        variable rise_cell
        variable fall_cell
        variable branch_cell
        set lanes [flops]
        set rising [lmap lane $lanes {[lindex $lane 1] findITerm CLK}]
        set falling [lmap lane $lanes {[lindex $lane 2] findITerm CLK}]
        lassign [source_of [[lindex $rising 0] getNet]] kind mux
        if {$kind ne "cell"} {
            error "capture: fe_clk reaches the capture flops from its pin with no clock mux"
        }
        set root [$mux getNet]

        set cells {}
        set sinks [clock_tree::buffered_loads $root cells]
        foreach sink $sinks {
            [lindex $sink 0] disconnect
        }
        foreach inst $cells {
            set out [[clock_tree::output_of $inst] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        }

        # Drivers of the flops in the rows beside the mux, rising west of it and falling east
        set centre [centre]
        set rows [lrange [rows_inwards $centre] 2 3]
        set spans [occupied $rows 0]
        lassign [clock_tree::centre [$mux getInst]] x y
        set placed {}
        foreach master [list $rise_cell $fall_cell] side {-1 1} {
            set inst [clock_tree::new_buffer $master $x $y fe_clk_capture]
            [$inst findITerm A] connect $root
            set width [[$inst getMaster] getWidth]
            set wanted [expr {$centre + $side * ([[[$mux getInst] getMaster] getWidth] + $width) / 2.0}]
            dict set spans [lindex $rows 0] [put $inst [lindex $rows 0] [dict get $spans [lindex $rows 0]] $wanted $centre PLACED]
            lappend placed $inst
        }
        lassign $placed rise fall
        foreach iterm $rising {
            $iterm connect [[clock_tree::output $rise] getNet]
        }
        foreach iterm $falling {
            $iterm connect [[clock_tree::output $fall] getNet]
        }

        # The rest of the sinks: the inverted ones (the scan lock-up latch) behind an inverter of their
        # own, then a tree from the registers up below a buffer beside the mux
        set branch [clock_tree::new_buffer $branch_cell $x $y fe_clk_tree]
        [$branch findITerm A] connect $root
        put $branch [lindex $rows 1] [dict get $spans [lindex $rows 1]] $centre $centre PLACED
        set net [[clock_tree::output $branch] getNet]
        set inverted {}
        set others 0
        foreach sink $sinks {
            lassign $sink iterm inversions
            if {$iterm in $rising || $iterm in $falling} {
                if {$inversions != ($iterm in $falling)} {
                    error "capture: [[$iterm getInst] getName] took fe_clk with $inversions inversions"
                }
                continue
            }
            incr others
            if {$inversions} {
                lappend inverted [concat [clock_tree::pin_xy $iterm] 0 [list $iterm] [clock_tree::pin_cap $iterm]]
            } else {
                $iterm connect $net
            }
        }
        set clock_tree::prefix fe_clk_tree
        if {[llength $inverted] > 0} {
            clock_tree::gather $net $inverted $clock_tree::leaf_cell
        }
        set height [clock_tree::build $net]
        set tops [clock_tree::loads $net]
        if {[llength $tops] > 1} {
            clock_tree::gather $net $tops $clock_tree::driver_cell
        }
        set clock_tree::prefix core_clk_tree
        puts "capture: fe_clk drives [llength $rising] rising-edge flops through [$rise getName], [llength $falling] falling-edge\
              flops through [$fall getName], and $others other sinks ([llength $inverted] inverted) through [$branch getName] and\
              $height stages, in place of [llength $cells] cells"
    }
}

# As the hook before global placement the flops and the mux are placed; a later stage that sources this
# file finds them firm and checks and keeps the nets alone. The port buffers go in after the tree.
if {[[lindex [capture::flops] 0 1] getPlacementStatus] in {NONE UNPLACED}} {
    capture::place
}
capture::protect
