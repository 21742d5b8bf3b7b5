# Clock tree procedures shared by the hooks before and after the tree builder

source [file join [file dirname [info script]] floorplan.tcl]

namespace eval clock_tree {
    variable leaf_fanout 16
    variable branch_fanout 6
    variable first_fanout 16
    # Parts of a split filled toward the limits (see clusters), in our own trees and the gate copies
    variable packing 0
    # Largest load in pF that a leaf inverter and a branch inverter drive, pins and estimated wire, so
    # that the stages of a level take alike times; wire at 0.2 fF/um
    variable leaf_load 0.10
    variable branch_load 0.32
    variable wire_cap 0.0002
    variable pin_caps {}
    variable prefix core_clk_tree
    variable net_type CLOCK
    # Inverters make the levels of the tree: at the slow corner a clkinv_16 stage takes about 0.3 ns
    # where a clkbuf_16 stage takes 0.5. Buffers drive the long wires beside the gates and the trunk.
    variable leaf_cell sky130_fd_sc_hd__clkinv_8
    variable branch_cell sky130_fd_sc_hd__clkinv_16
    variable driver_cell sky130_fd_sc_hd__clkbuf_16
    # Leaves of our own trees (core_clk, reg_clk) are buffers, two stages high like a copied clock gate
    # beside them: into the leaf load at the slow corner a clkbuf_16 takes about 0.38 ns with a 0.18 ns
    # edge, the gate cell about 0.46 ns into its 0.030 pF. The capture tree keeps inverter leaves.
    variable own_leaf_cell sky130_fd_sc_hd__clkbuf_16
    variable trunk_after_inverting_mux sky130_fd_sc_hd__clkinv_8
    variable scan_cell sky130_fd_sc_hd__clkbuf_8
    variable scan_spacing 700.0
    variable count 0

    proc block {} {
        return [ord::get_db_block]
    }

    proc centre {inst} {
        set box [$inst getBBox]
        return [list [floorplan::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [floorplan::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }

    # Place of a load pin; a macro's clock pin lies on its edge, far from its centre
    proc pin_xy {iterm} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [floorplan::um $x] [floorplan::um $y]]
        }
        return [centre [$iterm getInst]]
    }

    proc port_xy {name} {
        set box [[[block] findBTerm $name] getBBox]
        return [list [floorplan::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [floorplan::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }

    proc output {inst} {
        set pin [$inst findITerm X]
        return [expr {$pin ne "NULL" ? $pin : [$inst findITerm Y]}]
    }

    # A buffer or inverter driving a new net, placed at x y (legalized later)
    proc new_buffer {master x y {prefix core_clk_tree}} {
        variable count
        while {[[block] findInst ${prefix}_$count] ne "NULL"} {
            incr count
        }
        set name ${prefix}_$count
        incr count
        lassign [floorplan::core] x0 y0 x1 y1
        set x [expr {min(max($x, $x0 + 2.0), $x1 - 12.0)}]
        set y [expr {min(max($y, $y0 + 2.0), $y1 - 4.0)}]
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
        $inst setLocation [floorplan::dbu $x] [floorplan::dbu $y]
        $inst setPlacementStatus PLACED
        variable net_type
        set net [odb::dbNet_create [block] ${name}_clk]
        $net setSigType $net_type
        [output $inst] connect $net
        return $inst
    }

    # Input capacitance of a pin from the slow Liberty, in pF
    proc pin_cap {iterm} {
        variable pin_caps
        set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $pin_caps $key]} {
            set ports [get_lib_pins -quiet */$key]
            dict set pin_caps $key [expr {[llength $ports] ? [get_property [lindex $ports 0] capacitance] : 0.002}]
        }
        return [dict get $pin_caps $key]
    }

    # Loads of a net as {x y height iterm capacitance}, height 0
    proc loads {net} {
        set items {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend items [concat [pin_xy $iterm] 0 [list $iterm] [pin_cap $iterm]]
            }
        }
        return $items
    }

    # Split items in halves across their longer side until each part has at most limit items and
    # load. A pair stays together up to a span, since parting it only moves its wire to the net above.
    # At the leaves that span is 300 um: a leaf that drove two registers 750 um apart gave them 286 ps
    # at the typical corner (r16), and parting every pair made the core_clk tree two stages deeper (r17).
    # A leaf's registers also stay on one side of every macro: a leaf that drove flops above and below
    # the spectrum was routed round it through the pair gap, 920 um of wire and 167 ps at the typical
    # corner (r19).
    proc clusters {items limit load {pair_span 1e9}} {
        set leaf [expr {$pair_span < 1e9}]
        if {[llength $items] == 1 || ((!$leaf || ![across_macro $items]) &&
                (([llength $items] == 2 && [span $items] <= $pair_span) ||
                 ([llength $items] <= $limit && [load_of $items] <= $load)))} {
            return [list $items]
        }
        set xs [lmap item $items {lindex $item 0}]
        set ys [lmap item $items {lindex $item 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
        # Halves leave most parts near half their limits: on r56 the core_clk tree's branches took two
        # loads at 0.21 pF where three would have fitted, and eight levels of inverters. With packing,
        # the cut goes where a part of the least count of parts that the count and load allow begins.
        variable packing
        set count [llength $sorted]
        set parts 2
        if {$packing} {
            set parts [expr {min($count, max(2, int(ceil(double($count) / $limit)), int(ceil([load_of $items] / $load))))}]
        }
        set half [expr {$count / 2}]
        if {$packing} {
            set half [expr {max(1, min($count - 1, int(round(double($count) * ($parts / 2) / $parts))))}]
        }
        return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $load $pair_span] \
                       [clusters [lrange $sorted $half end] $limit $load $pair_span]]
    }

    # Whether the box round items overlaps a macro
    variable macro_boxes ""
    proc across_macro {items} {
        variable macro_boxes
        if {$macro_boxes eq ""} {
            set macro_boxes {}
            foreach inst [[block] getInsts] {
                if {[[$inst getMaster] isBlock]} {
                    set box [$inst getBBox]
                    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {floorplan::um $value}]
                }
            }
        }
        set xs [lmap item $items {lindex $item 0}]
        set ys [lmap item $items {lindex $item 1}]
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        foreach box $macro_boxes {
            lassign $box left bottom right top
            if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
                return 1
            }
        }
        return 0
    }

    proc span {items} {
        set xs [lmap item $items {lindex $item 0}]
        set ys [lmap item $items {lindex $item 1}]
        return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }

    # Load that a cell at the centre of items drives: their pins and a Steiner estimate of the wire
    proc load_of {items} {
        variable wire_cap
        set xs [lmap item $items {lindex $item 0}]
        set ys [lmap item $items {lindex $item 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set wire [expr {max($width + $height, 0.7 * sqrt([llength $items] * $width * $height))}]
        return [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 4}]] + $wire * $wire_cap}]
    }

    # Moves a group of loads {x y height iterm} onto a new cell at their centre, which the caller's
    # net drives; returns the cell as a load, one unit higher for an inverter and two for a buffer,
    # so that the height of a load and its count of inversions have the same parity
    proc gather {net group master} {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        variable prefix
        set buffer [new_buffer $master $x $y $prefix]
        set out [[output $buffer] getNet]
        foreach item $group {
            set iterm [lindex $item 3]
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        set step [expr {[$buffer findITerm Y] ne "NULL" ? 1 : 2}]
        set input [$buffer findITerm A]
        return [list $x $y [expr {[lindex [lindex $group 0] 2] + $step}] $input [pin_cap $input]]
    }

    # Tree below a clock net, built from the registers up. Every load ends the same height below the
    # net, counted in inverter stages: a clock gate counts two, and so does the buffer beside it that
    # drives its tree, or one where an inverter does that because the tree below is odd. Loads that are
    # lower are gathered once more, alone if need be. The height at a root net is even, so that every
    # register sees the clock's own edge. Returns that height.
    proc build {net {even 1} {stop 0}} {
        variable leaf_fanout
        variable branch_fanout
        variable leaf_cell
        variable branch_cell
        variable driver_cell
        variable leaf_load
        variable branch_load
        variable own_leaf_cell
        variable first_fanout
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set height 0
            if {[regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set gated [[$inst findITerm GCLK] getNet]
                $gated setSigType CLOCK
                set below [build $gated 0]
                if {$below == 0} {
                    # A gate copied beside its registers drives them itself and stands where a leaf
                    # buffer does: two stages above them, at about the same delay
                    set height 2
                } else {
                    set driver [gather $gated [loads $gated] [expr {$below % 2 ? $branch_cell : $driver_cell}]]
                    [[lindex $driver 3] getInst] setLocation {*}[lmap value [centre $inst] {floorplan::dbu $value}]
                    set height [expr {$below + ($below % 2 ? 1 : 2) + 2}]
                }
            }
            lappend items [concat [pin_xy $iterm] $height [list $iterm] [pin_cap $iterm]]
        }
        if {[llength $items] == 0} {
            return 0
        }
        set level 0
        while {1} {
            set top [tcl::mathfunc::max {*}[lmap item $items {lindex $item 2}]]
            set at {}
            set rest {}
            foreach item $items {
                if {[lindex $item 2] == $level} {
                    lappend at $item
                } else {
                    lappend rest $item
                }
            }
            set limit [expr {$level == 0 ? $leaf_fanout : $branch_fanout}]
            # Above the leaves of our own trees, whose inputs are light (the gate cell 4 fF, a clkbuf_16
            # 7.5 fF), a branch takes up to first_fanout of them, so that 1,200 leaves need one level
            # fewer above them; the load limit holds as before
            if {$level == 2 && $leaf_cell eq $own_leaf_cell} {
                set limit $first_fanout
            }
            set load [expr {$level == 0 ? $leaf_load : $branch_load}]
            set pair_span [expr {$level > 0 ? 1e9 : 300.0}]
            if {$level == $top && ($top % 2 == 0 || !$even) && [llength [clusters $at $limit $load $pair_span]] == 1} {
                return $top
            }
            # Our own trees stop where few enough branches of one height are left for the H-tree
            if {$stop > 0 && $level == $top && $level > 2 && [llength $rest] == 0 && [llength $at] <= $stop} {
                return $top
            }
            if {[llength $at] > 0} {
                set master [expr {$level == 0 ? $leaf_cell : $branch_cell}]
                foreach group [clusters $at $limit $load $pair_span] {
                    lappend rest [gather $net $group $master]
                }
                set items $rest
            }
            incr level
        }
    }

    # Clock mux beside the pin of its functional clock
    proc mux_to_pin {mux port dx dy} {
        lassign [port_xy $port] x y
        set inst [[block] findInst $mux]
        $inst setLocation [floorplan::dbu [expr {$x + $dx}]] [floorplan::dbu [expr {$y + $dy}]]
        $inst setPlacementStatus PLACED
    }

    # Repeaters every scan_spacing on a port's net, down then across to a pin of a cell
    proc port_chain {port inst pin} {
        variable scan_cell
        variable scan_spacing
        set root [[[block] findBTerm $port] getNet]
        set target [[[block] findInst $inst] findITerm $pin]
        $target disconnect
        lassign [port_xy $port] x0 y0
        lassign [centre [$target getInst]] x1 y1
        set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
        set stages [expr {int($length / $scan_spacing)}]
        set net $root
        for {set stage 0} {$stage <= $stages} {incr stage} {
            set along [expr {$stage * $length / ($stages + 1)}]
            if {$along <= abs($y1 - $y0)} {
                set x $x0
                set y [expr {$y0 + ($y1 < $y0 ? -$along : $along)}]
            } else {
                set x [expr {$x0 + ($x1 < $x0 ? -1 : 1) * ($along - abs($y1 - $y0))}]
                set y $y1
            }
            set buffer [new_buffer $scan_cell [expr {$stage == 0 ? $x + ($x1 < $x0 ? -8.0 : 8.0) : $x}] $y ${port}_tree]
            [$buffer findITerm A] connect $net
            set net [[$buffer findITerm X] getNet]
        }
        $target connect $net
        puts "clock_tree: $port to $inst over [format %.0f $length] um, [expr {$stages + 1}] repeaters"
    }

    # Clock mux at the centre of the loads of its output
    proc mux_to_loads {mux} {
        set inst [[block] findInst $mux]
        set items [loads [[$inst findITerm X] getNet]]
        set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
        set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
        $inst setLocation [floorplan::dbu $x] [floorplan::dbu $y]
        $inst setPlacementStatus PLACED
    }

    # Buffers and inverters between a port and the pins that it reaches through them
    proc repeaters {net} {
        set found {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
                lappend found $inst
                set found [concat $found [repeaters [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]]]
            }
        }
        return $found
    }

    # scan_clk from its north pin to the A1 pin of each mux, a repeater every scan_spacing along
    # the way (down, then across), in place of the data buffers of placement. A mux named in delays
    # gets that delay cell in front of its pin.
    proc scan_branches {muxes {delays {}}} {
        variable scan_cell
        variable scan_spacing
        set root [[[block] findBTerm scan_clk] getNet]
        foreach mux $muxes {
            set pin [[[block] findInst $mux] findITerm A1]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
        }
        foreach inst [repeaters $root] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && $net ne $root && [$net getSigType] ni {POWER GROUND}} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
        }
        foreach iterm [$root getITerms] {
            set inst [$iterm getInst]
            error "clock_tree: scan_clk reaches [$inst getName]/[[$iterm getMTerm] getName] beside the muxes"
        }
        lassign [port_xy scan_clk] x0 y0
        foreach mux $muxes {
            set pin [[[block] findInst $mux] findITerm A1]
            lassign [centre [$pin getInst]] x1 y1
            set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
            set stages [expr {int($length / $scan_spacing)}]
            set net $root
            for {set stage 0} {$stage <= $stages} {incr stage} {
                set along [expr {$stages == 0 ? 0.0 : $stage * $length / ($stages + 1)}]
                if {$along <= abs($y1 - $y0)} {
                    set x $x0
                    set y [expr {$y0 + ($y1 < $y0 ? -$along : $along)}]
                } else {
                    set x [expr {$x0 + ($x1 < $x0 ? -1 : 1) * ($along - abs($y1 - $y0))}]
                    set y $y1
                }
                set buffer [new_buffer $scan_cell $x [expr {$stage == 0 ? $y - 8.0 : $y}] scan_clk_tree]
                [$buffer findITerm A] connect $net
                set net [[$buffer findITerm X] getNet]
            }
            if {[dict exists $delays $mux]} {
                set delay [new_buffer [dict get $delays $mux] $x1 $y1 scan_clk_tree]
                [$delay findITerm A] connect $net
                set net [[$delay findITerm X] getNet]
            }
            $pin connect $net
            puts "clock_tree: scan_clk to $mux over [format %.0f $length] um, [expr {$stages + 1}] repeaters"
        }
    }

    # Top of our own trees: an H-tree over the box of the branches that the bottom-up build leaves
    # (at most h_items of one height). The box is halved across its longer side at each level, down
    # to a depth where every part's branches fit part_drivers inverters, and each part's inverters
    # stand at the part's centre, so the wires from a level to the next are alike in length. Where
    # the wire to a node's two parts would load one inverter past branch_load, each part gets an
    # inverter of its own at the node. Bottom-up clustering to the top gave the r56 and r57 trees
    # two-way branches of 0.10 to 0.36 pF whose stages took 0.19 to 0.51 ns; with one inverter a part
    # the densest parts set the depth at six (r58), with two at five (r58c).
    variable h_items 48
    proc halves {box} {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
            set xm [expr {($x0 + $x1) / 2.0}]
            return [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
        }
        set ym [expr {($y0 + $y1) / 2.0}]
        return [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
    }

    proc inside {items box} {
        lassign $box x0 y0 x1 y1
        set found {}
        foreach item $items {
            lassign $item x y
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                lappend found $item
            }
        }
        return $found
    }

    # Load of an inverter at a box's centre driving items: their pins and a Steiner estimate of the
    # wire over them and the centre, as load_of makes it
    proc star_load {items box} {
        lassign $box x0 y0 x1 y1
        set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] 0 {} 0.0]
        return [load_of [concat $items [list $centre]]]
    }

    # Branches of a part of the box, each of which one inverter drives; up to part_drivers of them
    # in a part, side by side on its node's net, so that the depth follows most parts and not the densest.
    # With two, the densest parts of the 3,060 x 2,040 um outline set the depth at four and the tree
    # at nine stages below the trunk (r113); with three the depth is three and the tree eight stages,
    # and on placement wires the latest register came 0.26 ns earlier (r115, with the mux2i root). Four
    # or six gave depth two and the same eight stages, 0.09 ns later than three.
    variable part_drivers 3
    proc part_groups {items} {
        variable branch_fanout
        variable branch_load
        return [clusters $items $branch_fanout $branch_load]
    }

    # Whether every part of a box at a depth has branches that part_drivers inverters can drive
    proc fits {items box depth} {
        variable part_drivers
        if {[llength $items] == 0} {
            return 1
        }
        if {$depth == 0} {
            return [expr {[llength [part_groups $items]] <= $part_drivers}]
        }
        foreach part [halves $box] {
            if {![fits [inside $items $part] $part [expr {$depth - 1}]]} {
                return 0
            }
        }
        return 1
    }

    # Macros as {left bottom right top} in um
    proc macro_list {} {
        variable macro_boxes
        if {$macro_boxes eq ""} {
            across_macro {{0 0} {0 0}}
        }
        return $macro_boxes
    }

    proc in_macro {x y} {
        foreach box [macro_list] {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                return $box
            }
        }
        return {}
    }

    # Whether a vertical wire at x from y0 to y1 passes beside every macro
    proc column_free {x y0 y1} {
        set low [expr {min($y0, $y1)}]
        set high [expr {max($y0, $y1)}]
        foreach box [macro_list] {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $low < $top && $high > $bottom} {
                return 0
            }
        }
        return 1
    }

    # Place of an H-tree node near a box's centre. The centre can fall on a macro, and the node's wires
    # to its parts above and below a macro row can pass only through the gaps between its macros: on
    # r106 a node above the lane banks took its input from one below them, 748 um apart, over
    # 1,796 um of routed wire, and its stage took 0.92 ns. The node moves off any macro across the
    # nearer edge, then to the column within the box, at the centre or beside a macro's side, from which
    # a vertical wire clear of macros reaches every item that it drives, the column with the least wire.
    variable node_clearance 3.0
    proc node_place {cx cy items box} {
        variable node_clearance
        lassign $box x0 y0 x1 y1
        set macro [in_macro $cx $cy]
        if {$macro ne ""} {
            lassign $macro left bottom right top
            set cy [expr {$cy - $bottom < $top - $cy ? $bottom - $node_clearance : $top + $node_clearance}]
        }
        set ys [lmap item $items {lindex $item 1}]
        set candidates [list $cx]
        foreach box [macro_list] {
            lassign $box left bottom right top
            foreach x [list [expr {$left - $node_clearance}] [expr {$right + $node_clearance}]] {
                if {$x > $x0 && $x < $x1} {
                    lappend candidates $x
                }
            }
        }
        set best $cx
        set best_wire 1e12
        foreach x $candidates {
            if {[in_macro $x $cy] ne ""} {
                continue
            }
            set clear 1
            set wire [expr {abs($x - $cx)}]
            foreach item $items {
                lassign $item ix iy
                if {![column_free $x $cy $iy]} {
                    set clear 0
                    break
                }
                set wire [expr {$wire + abs($x - $ix) + abs($cy - $iy)}]
            }
            if {$clear && $wire < $best_wire} {
                set best $x
                set best_wire $wire
            }
        }
        return [list $best $cy]
    }

    # Nodes of the H-tree below a box, as items on net, each the input of an inverter at the box's centre
    proc h_node {net items box depth} {
        variable branch_cell
        variable branch_load
        lassign $box x0 y0 x1 y1
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        if {$depth == 0} {
            set groups [part_groups $items]
        } else {
            set children {}
            foreach part [halves $box] {
                set within [inside $items $part]
                if {[llength $within] > 0} {
                    lappend children [h_node $net $within $part [expr {$depth - 1}]]
                }
            }
            set below [concat {*}$children]
            set groups [expr {[star_load $below $box] <= $branch_load ? [list $below] : $children}]
        }
        lassign [node_place $cx $cy [concat {*}$groups] $box] cx cy
        set nodes {}
        foreach group $groups {
            set node [gather $net $group $branch_cell]
            [[lindex $node 3] getInst] setLocation [floorplan::dbu $cx] [floorplan::dbu $cy]
            lappend nodes [lreplace $node 0 1 $cx $cy]
        }
        return $nodes
    }

    proc h_tree {net height} {
        variable h_depth
        set items [lmap item [loads $net] {lreplace $item 2 2 $height}]
        set xs [lmap item $items {lindex $item 0}]
        set ys [lmap item $items {lindex $item 1}]
        set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                      [expr {[tcl::mathfunc::max {*}$xs] + 0.01}] [expr {[tcl::mathfunc::max {*}$ys] + 0.01}]]
        set depth 1
        while {$depth < 8 && ![fits $items $box $depth]} {
            incr depth
        }
        set h_depth $depth
        h_node $net $items $box $depth
        return [expr {$height + $depth + 1}]
    }

    # Our tree for the clock of a mux: the tree from the leaves up to one top inverter, and a trunk
    # buffer beside the mux that drives the wire to it. The mux's own edge along that wire reached the
    # 0.5 ns limit (r13), hence the trunk. A hub buffer between the trunk and the top inverter drove
    # that one inverter alone and took 0.62 ns (r32), so there is none. Returns the mux's output net.
    proc own_tree {mux port} {
        variable driver_cell
        variable leaf_cell
        variable own_leaf_cell
        variable count
        set start $count
        set root [output_net $mux X]
        $root setSigType CLOCK
        variable packing
        set inverter_leaf $leaf_cell
        set leaf_cell $own_leaf_cell
        set packing 1
        variable h_items
        variable h_depth 0
        set height [build $root 0 $h_items]
        set packing 0
        if {[llength [loads $root]] > 1} {
            set height [h_tree $root $height]
        }
        # An even tree takes a buffer at each top node in place of its inverter, so that the trunk
        # can be an inverter: into the trunk's 0.26 pF a clkbuf_16 took 0.50 ns with a 0.41 ns edge at
        # the slow corner, where a clkinv_16 takes about 0.30 ns with a 0.30 ns edge (r58c), and a top
        # node's clkbuf_16 costs about 0.06 ns more than its clkinv_16 into an arm of 0.17 pF
        # An inverting mux counts as one more stage
        set mux_inverts [inverts [[block] findInst $mux]]
        if {($height + $mux_inverts) % 2 == 0 && $h_depth > 0} {
            foreach item [loads $root] {
                set inverter [[lindex $item 3] getInst]
                if {![regexp {__clkinv_[0-9]+$} [[$inverter getMaster] getName]]} {
                    continue
                }
                set out [[$inverter findITerm Y] getNet]
                lassign [centre $inverter] x y
                set name [$inverter getName]
                odb::dbInst_destroy $inverter
                set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $driver_cell] ${name}_buffer]
                $buffer setLocation [floorplan::dbu $x] [floorplan::dbu $y]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $root
                [$buffer findITerm X] connect $out
            }
            incr height
        }
        set leaf_cell $inverter_leaf
        set tops [loads $root]
        # The trunk inverts where the tree below has an odd count of stages, so that the tree stops at
        # its first single top and every register still sees the clock's own edge; a clkinv_16 also
        # drives the trunk's wire faster than a clkbuf_16 (0.33 against 0.55 ns at 0.26 pF, slow corner)
        variable branch_cell
        # Behind an inverting mux the trunk is a clkinv_8: into a clkinv_16's 0.038 pF the mux2i_4's
        # rising edge took 0.559 ns at sign-off, over the 0.5 ns limit (r116); into the clkinv_8's
        # 0.020 pF it takes about 0.37 ns, and the clkinv_8 drives the trunk's wire about 0.07 ns slower
        variable trunk_after_inverting_mux
        set trunk_cell [expr {$mux_inverts ? $trunk_after_inverting_mux : $branch_cell}]
        set trunk [gather $root $tops [expr {($height + $mux_inverts) % 2 ? $trunk_cell : $driver_cell}]]
        lassign [centre [[block] findInst $mux]] x y
        [[lindex $trunk 3] getInst] setLocation [floorplan::dbu $x] [floorplan::dbu $y]
        set top [lindex $tops 0]
        puts [format "clock_tree: %s trunk from (%.0f, %.0f) to %d top branch at (%.0f, %.0f), %d stages below, H-tree depth %d, %d cells" \
                  $port $x $y [llength $tops] [lindex $top 0] [lindex $top 1] $height $h_depth [expr {$count - $start}]]
        return $root
    }

    # Early branches get delay cells, in passes, since each pass changes the loads that it was judged
    # on. The target is the latest register of the first pass. Wires are estimated from the placement
    # or from a global route of each pass.
    proc balance_tree {root name {passes 3} {wires placement} {tolerance 0.12}} {
        for {set pass 1} {$pass <= $passes} {incr pass} {
            if {$wires eq "global_route"} {
                global_route
                estimate_parasitics -global_routing
            } else {
                estimate_parasitics -placement
            }
            set latest {}
            set latest_now [latest_below $root latest]
            if {$pass == 1} {
                set target $latest_now
            }
            set cells [balance $root $latest $target $tolerance 0.0]
            puts [format "clock_tree: %s balancing pass %d toward %.3f ns (latest %.3f ns), %d changes" \
                      $name $pass $target $latest_now $cells]
            detailed_placement
        }
    }

    # A mux2i has Y where a mux2 has X
    proc output_net {inst pin} {
        set cell [[block] findInst $inst]
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL" && $pin eq "X"} {
            set iterm [$cell findITerm Y]
        }
        return [$iterm getNet]
    }

    # The core_clk mux becomes an inverting mux2i_4, since the tree's parity can take up its inversion.
    # Into the clkinv_8 of the trunk beside it a mux2i_4 passes the clock's rising edge as a falling
    # one in about 0.2 ns at the slow corner, where the mux2_8 of r113 took 0.40 ns for the rising
    # one; its rising edge is slower (own_tree). The cell keeps its name and connections.
    proc inverting_mux {name} {
        set inst [[block] findInst $name]
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__mux2i_4]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "clock_tree: no $name or no mux2i_4 in the library"
        }
        set nets {}
        foreach pin {A0 A1 S} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set out [[$inst findITerm X] getNet]
        set location [$inst getLocation]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create [block] $master $name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm Y] connect $out
        puts "clock_tree: $name now [$master getName]"
    }

    proc inverts {inst} {
        return [regexp {__(clkinv|inv|mux2i)_[0-9]+$} [[$inst getMaster] getName]]
    }

    # Delay cells for balancing and their delay at the slow corner into a light load, in ns. Into an
    # inverter of the tree (0.02 pF and more) the last cell of a chain takes about 0.15 ns more, and its
    # slow edge slows the inverter by about 0.1 ns, so a chain is counted that much longer.
    variable delay_cells {
        sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
        sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
        sky130_fd_sc_hd__clkdlybuf4s18_2 0.45
        sky130_fd_sc_hd__clkbuf_2 0.2
    }

    # Cells of the tree between the root and the registers: our own, the clock gates and delays
    proc tree_cell {inst} {
        return [regexp {__(clkinv|clkbuf|clkdlybuf4s[0-9]+|s?dlclkp)_[0-9]+$} [[$inst getMaster] getName]]
    }

    proc output_of {inst} {
        foreach name {X Y GCLK} {
            set pin [$inst findITerm $name]
            if {$pin ne "NULL"} {
                return $pin
            }
        }
        error "clock_tree: [$inst getName] has no output"
    }

    # Latest clock arrival at the registers below each tree cell's input, in a dict by instance name.
    # Antenna diodes on tree nets are no registers: on a net of the inverted clock the timer's rising
    # arrival at a diode comes from the falling edge, half a period late, and one such diode set the
    # balance's target at 8.47 ns where the latest register came near 5 ns (r53).
    proc latest_below {net latest} {
        upvar $latest found
        set worst -1e9
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {__diode_[0-9]+$} [[$inst getMaster] getName]]} {
                continue
            }
            if {[tree_cell $inst]} {
                set value [latest_below [[output_of $inst] getNet] found]
                dict set found [$inst getName] $value
            } else {
                set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            }
            set worst [expr {max($worst, $value)}]
        }
        return $worst
    }

    # Delay cells in front of a tree cell, chosen to come near a delay without passing it
    proc delay_in_front {iterm delay} {
        variable delay_cells
        set net [$iterm getNet]
        lassign [pin_xy $iterm] x y
        set added [expr {[pin_cap $iterm] > 0.02 ? 0.25 : 0.1}]
        # Only an inverter leaf passes a delay cell's slow edge on to its registers: a buffer's or a
        # clock gate's output edge hardly depends on its input's (the gate cell's is 0.136 ns into
        # 0.02 pF at the slow corner for input edges of 0.15 and 0.25 ns alike)
        set leaf [expr {[leaf [$iterm getInst]] && [regexp {__clkinv_[0-9]+$} [[[$iterm getInst] getMaster] getName]]}]
        if {$leaf} {
            set added [expr {$added + 0.3}]
        }
        foreach {master step} $delay_cells {
            while {$added + $step <= $delay} {
                set cell [new_buffer $master $x $y core_clk_delay]
                [$cell findITerm A] connect $net
                set net [[$cell findITerm X] getNet]
                set added [expr {$added + $step}]
            }
        }
        # The slow edge of a delay cell would reach the registers through a leaf, so a clkbuf_4 ends
        # the chain there (174 ps at the typical corner in r12, against 150)
        if {$leaf && $net ne [$iterm getNet]} {
            set cell [new_buffer sky130_fd_sc_hd__clkbuf_4 $x $y core_clk_delay]
            [$cell findITerm A] connect $net
            set net [[$cell findITerm X] getNet]
        }
        if {$net eq [$iterm getNet]} {
            return 0.0
        }
        $iterm disconnect
        $iterm connect $net
        return $added
    }

    # Whether a tree cell drives registers alone
    proc leaf {inst} {
        foreach iterm [[[output_of $inst] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [tree_cell [$iterm getInst]]} {
                return 0
            }
        }
        return 1
    }

    # Delays the early branches of a tree toward its latest register, from the root down: each tree
    # cell whose registers all come more than tolerance early gets delay cells at its input
    proc balance {net latest target tolerance added} {
        set cells 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![tree_cell $inst]} {
                continue
            }
            set early [expr {$target - [dict get $latest [$inst getName]] - $added}]
            set delay 0.0
            if {$early > $tolerance && ![regexp {clkdlybuf|clkbuf_[24]$} [[$inst getMaster] getName]]} {
                set delay [delay_in_front $iterm $early]
                if {$delay > 0.0} {
                    incr cells
                }
            }
            incr cells [balance [[output_of $inst] getNet] $latest $target $tolerance [expr {$added + $delay}]]
        }
        return $cells
    }

    # Loads of a net behind its buffers and inverters as {iterm inversions}, and those cells in cells
    proc buffered_loads {net cells {inversions 0}} {
        upvar $cells found
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(buf|bufbuf|clkbuf)_[0-9]+$} $master]} {
                lappend found $inst
                set loads [concat $loads [buffered_loads [[$inst findITerm X] getNet] found $inversions]]
            } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
                lappend found $inst
                set loads [concat $loads [buffered_loads [[$inst findITerm Y] getNet] found [expr {!$inversions}]]]
            } else {
                lappend loads [list $iterm $inversions]
            }
        }
        return $loads
    }

    # Signal nets driven by a cell other than a buffer, inverter or clock gate that reach more than a
    # number of loads. Placement's repair also buffers with bufbuf cells, so a net behind one of them
    # (scan_en once, 5,714 loads in r82) is a branch of a wider net, not a net of its own.
    proc wide_nets {least} {
        set found {}
        foreach net [[block] getNets] {
            if {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|s?dlclkp)_[0-9]+$} [[$driver getMaster] getName]]} {
                continue
            }
            set cells {}
            if {[llength [buffered_loads $net cells]] > $least} {
                lappend found $net
            }
        }
        return $found
    }

    # Place of a net's driver, a cell or a port
    proc driver_xy {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [centre [$iterm getInst]]
            }
        }
        return [port_xy [[lindex [$net getBTerms] 0] getName]]
    }

    # The buffers and inverters of a wide net replaced by trees like the clock's, with a buffer beside
    # the driver; loads that took the net inverted hang from an inverter there. Placement's repair grows
    # such a net as a chain (34 buffers deep on the core reset, 8.7 ns), and leaves a net under case
    # analysis, such as test_mode, unrepaired.
    proc rebuild {net name} {
        variable prefix
        variable driver_cell
        variable branch_cell
        variable net_type
        set net_type SIGNAL
        set cells {}
        set loads [buffered_loads $net cells]
        foreach load $loads {
            [lindex $load 0] disconnect
        }
        foreach inst $cells {
            set out [[output_of $inst] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        }
        # Buffers only, so that the own checks trace test_mode to the clock muxes as they expect
        variable leaf_cell
        set leaf_cell sky130_fd_sc_hd__clkbuf_8
        set branch_cell sky130_fd_sc_hd__clkbuf_16
        set prefix $name
        lassign [driver_xy $net] x y
        set inverted {}
        foreach load $loads {
            if {[lindex $load 1]} {
                lappend inverted [lindex $load 0]
            } else {
                [lindex $load 0] connect $net
            }
        }
        if {[llength $inverted] > 0} {
            set inverter [new_buffer sky130_fd_sc_hd__clkinv_16 $x $y $prefix]
            [$inverter findITerm A] connect $net
            set below [[output_of $inverter] getNet]
            foreach iterm $inverted {
                $iterm connect $below
            }
            build $below
            set top [gather $below [loads $below] $driver_cell]
            [[lindex $top 3] getInst] setLocation [floorplan::dbu $x] [floorplan::dbu $y]
        }
        set height [build $net]
        set top [gather $net [loads $net] $driver_cell]
        [[lindex $top 3] getInst] setLocation [floorplan::dbu $x] [floorplan::dbu $y]
        set prefix core_clk_tree
        set net_type CLOCK
        set leaf_cell sky130_fd_sc_hd__clkinv_8
        set branch_cell sky130_fd_sc_hd__clkinv_16
        puts "clock_tree: [$net getName] rebuilt for [llength $loads] loads ([llength $inverted] inverted) in place of [llength $cells] cells, $height stages"
    }
}
