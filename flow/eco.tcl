# Repairs on the routed layout with extracted wires, then a route of what they changed

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB)
remove_fillers
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] capture.tcl]
source $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
# The repairs aim under sign-off's 0.5 ns transition limit, and a round counts a miss against the lower
# limit too: sign-off's extraction gave 0.5056 ns on two data pins that this stage's own extraction
# put at 0.495 (r61), so nets between the two were left.
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
set_propagated_clock [all_clocks]
set mode $::env(ECO_MODE)
set block [ord::get_db_block]

# Extracted wires: the maximum rules at the slow corner and the minimum rules at the fast one, as
# sign-off times them. Placement's estimates missed a detoured net by 1.4 ns in r17.
define_process_corner -ext_model_index 0 X
proc extract {stage} {
    foreach {corner rules} [list slow $::env(RCX_MAX) fast $::env(RCX_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(OUT_DIR)/${stage}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(OUT_DIR)/${stage}_$corner.spef
    }
}
extract before

# Master, place and signal nets of every instance, to find what the repairs touch
proc instances {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

# Slack, then slew and capacitance with test_mode lifted, so that its own nets are judged too
proc report {title} {
    puts "eco: $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    if {$::mode eq "func"} {
        unset_case_analysis [get_ports test_mode]
    }
    report_check_types -max_slew -max_capacitance -violators
    if {$::mode eq "func"} {
        set_case_analysis 0 [get_ports test_mode]
    }
}

# Wires of every net whose pins changed or moved, from the instances before and after
proc touched {before after} {
    set nets {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            foreach net [lindex $state 2] {
                dict set nets $net 1
            }
            if {[dict exists $before $name]} {
                foreach net [lindex [dict get $before $name] 2] {
                    dict set nets $net 1
                }
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [lindex $state 2] {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

# Slew violations, in the func mode with test_mode lifted
proc slew_misses {} {
    if {$::mode ne "func"} {
        return [sta::max_slew_violation_count]
    }
    unset_case_analysis [get_ports test_mode]
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports test_mode]
    return $count
}

proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *diode* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# A single far load that is itself a tree cell moves towards the driver, until the driver's edge
# and its own are about equal, so that the tree keeps its depth. A clkinv_16 gives about 0.65 of a
# clkbuf_16's edge at 0.23 pF at the slow corner. A far load of any other kind gets a buffer half way.
proc meet_half_way {inst net load worst} {
    lassign [clock_tree::centre $inst] x0 y0
    lassign $load x1 y1 iterm
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set cell [$iterm getInst]
    if {[regexp {__clk(inv|buf)_16$} [[$cell getMaster] getName]]} {
        set wire $clock_tree::wire_cap
        set input [expr {$length * $wire + [clock_tree::pin_cap $iterm]}]
        set output [clock_tree::load_of [clock_tree::loads [[clock_tree::output $cell] getNet]]]
        set move [expr {min(0.9 * $length, max(0.0, ($input - 0.65 * $output) / ($wire * 1.65)))}]
        set fraction [expr {$move / $length}]
        lassign [clock_tree::centre $cell] x y
        set x [expr {$x + $fraction * ($x0 - $x1)}]
        set y [expr {$y + $fraction * ($y0 - $y1)}]
        $cell setLocation [floorplan::dbu $x] [floorplan::dbu $y]
        lappend ::moved [$cell getName]
        puts "eco: [$net getName] at [format %.3f $worst] ns, [$cell getName] moved [format %.0f $move] of [format %.0f $length] um"
    } elseif {[regexp {__clkbuf_[24]$} [[$cell getMaster] getName]] && [string match core_clk_delay_* [$cell getName]]} {
        # The head of a delay chain of the balance becomes the clkbuf_16 half way itself, so that its
        # registers get no stage more: on r118 a repeater in front of such a clkbuf_2 put them 0.58 ns
        # later, at 4.275 ns where the rest of the tree ended by 3.87
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
        $cell setLocation [floorplan::dbu $x] [floorplan::dbu $y]
        lappend ::moved [$cell getName]
        puts "eco: [$net getName] at [format %.3f $worst] ns, [$cell getName] a clkbuf_16 half way"
    } else {
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set repeater [clock_tree::new_buffer sky130_fd_sc_hd__clkbuf_16 $x $y [$inst getName]_repeat]
        [$repeater findITerm A] connect $net
        $iterm disconnect
        $iterm connect [[$repeater findITerm X] getNet]
        puts "eco: [$net getName] at [format %.3f $worst] ns, [$repeater getName] half way"
    }
}

# Second driver for each clock tree net of a 16-drive cell whose slowest load edge is over limit
proc split_tree_nets {limit} {
    set block [ord::get_db_block]
    set strong {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
    set slow {}
    set single {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $strong} {
            continue
        }
        set out [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]]
        set net [$out getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            set iterm [sta::sta_to_db_pin $pin]
            lappend loads [concat [clock_tree::pin_xy $iterm] [list $iterm]]
        }
        # A driver behind a delay cell is left as it is, since a second driver would double that
        # cell's load (0.70 ns on a trial of r25)
        set feed [[$inst findITerm A] getNet]
        set fed_strong 0
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal] && [regexp {__(clkinv_16|clkbuf_16|sdlclkp_4|mux2_4|mux2i_4)$} [[[$iterm getInst] getMaster] getName]]} {
                set fed_strong 1
            }
        }
        if {!$fed_strong} {
            if {$worst > $limit} {
                puts "eco: [$net getName] at [format %.3f $worst] ns is behind a weak cell and stays"
            }
            continue
        }
        if {$worst > $limit && [llength $loads] > 1} {
            lappend slow [list $inst $net $loads $worst]
        } elseif {$worst > $limit && [llength $loads] == 1} {
            lappend single [list $inst $net [lindex $loads 0] $worst]
        }
    }

    foreach entry $single {
        lassign $entry inst net load worst
        meet_half_way $inst $net $load $worst
    }

    foreach entry $slow {
        lassign $entry inst net loads worst
        lassign [clock_tree::centre $inst] x y

        # Loads in halves across the longer side of their box, the far half to the new cell
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -real -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set low [lrange $sorted 0 [expr {$half - 1}]]
        set high [lrange $sorted $half end]
        set near [expr {$axis == 0 ? $x : $y}]
        set low_distance [tcl::mathop::+ 0.0 {*}[lmap load $low {expr {abs([lindex $load $axis] - $near)}}]]
        set high_distance [tcl::mathop::+ 0.0 {*}[lmap load $high {expr {abs([lindex $load $axis] - $near)}}]]
        set far [expr {$low_distance / [llength $low] > $high_distance / [llength $high] ? $low : $high}]

        set name [$inst getName]_split
        set index 1
        while {[$block findInst $name] ne "NULL"} {
            set name [$inst getName]_split[incr index]
        }
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        $clone setOrient [$inst getOrient]
        $clone setLocation {*}[$inst getLocation]
        $clone setPlacementStatus PLACED
        set output [$clone findITerm [expr {[$clone findITerm Y] ne "NULL" ? "Y" : "X"}]]
        set split [odb::dbNet_create $block ${name}_clk]
        $split setSigType CLOCK
        $output connect $split
        [$clone findITerm A] connect [[$inst findITerm A] getNet]
        foreach load $far {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $split
        }
        puts "eco: [$net getName] at [format %.3f $worst] ns, [llength $far] of [llength $loads] loads to $name"

        # A lone far load would stay slow on the new net, so it is met in the same round
        lassign [lindex $far 0] x1 y1
        if {[llength $far] == 1 && abs($x1 - $x) + abs($y1 - $y) > $::env(ECO_TREE_REACH)} {
            meet_half_way $clone $split [lindex $far 0] $worst
        }
    }
    return [expr {[llength $slow] + [llength $single]}]
}

# Well taps for the row pieces at the ends of the hardened insets. Those insets lose their rows with
# the taps in them (flow/tapcell.tcl), and those taps had also served the wells of the rows kept at
# each end of an inset. Taps added with the floorplan, before detailed placement or after it moved
# the layout as a whole (r90, r91, r93), and taps put on free sites after the route left a clock gate
# 22.08 um from a tap where cells filled a piece (r96). So each piece gets its taps here, on the routed
# layout, at the middle of equal shares of the piece, so that every point of it lies within 13 um of
# a tap; the cells under a tap are moved aside by the placement and their nets routed again.
proc inset_taps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach 13.0
    set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
    set tap_width [$tap_master getWidth]
    set power ""
    set ground ""
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tap_master} {
            set power [[$inst findITerm VPWR] getNet]
            set ground [[$inst findITerm VGND] getNet]
            break
        }
    }
    if {$power eq "" || $power eq "NULL" || $ground eq "NULL"} {
        error "eco: no connected tap cell to take the supplies from"
    }
    set core [$block getCoreArea]
    set added 0
    set pieces 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
            continue
        }
        foreach row [$block getRows] {
            set piece [$row getBBox]
            if {[$piece xMin] < [$box xMin] || [$piece xMax] > [$box xMax]} {
                continue
            }
            if {[$piece yMin] != [$box yMax] && [$piece yMax] != [$box yMin]} {
                continue
            }
            incr pieces
            set site [[$row getSite] getWidth]
            set left [$piece xMin]
            set right [$piece xMax]
            set y [$piece yMin]
            set count [expr {int(ceil(($right - $left) / (2.0 * $reach * $dbu)))}]
            for {set index 0} {$index < $count} {incr index} {
                set middle [expr {$left + ($right - $left) * (2 * $index + 1) / (2.0 * $count)}]
                set x [expr {$left + int(round(($middle - $tap_width / 2.0 - $left) / $site)) * $site}]
                set x [expr {min(max($x, $left), $right - $tap_width)}]
                # The cells under the tap move aside
                foreach inst [$block getInsts] {
                    if {![$inst isPlaced] || [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
                        continue
                    }
                    set cell [$inst getBBox]
                    if {[$cell yMin] == $y && [$cell xMin] < $x + $tap_width && [$cell xMax] > $x} {
                        lappend ::moved [$inst getName]
                    }
                }
                set tap [odb::dbInst_create $block $tap_master "TAP_inset_$added"]
                $tap setOrient [$row getOrient]
                $tap setLocation $x $y
                $tap setPlacementStatus FIRM
                [$tap findITerm VPWR] connect $power
                [$tap findITerm VGND] connect $ground
                puts [format "eco: TAP_inset_%d at (%.2f, %.2f) in the piece %.2f to %.2f um" \
                          $added [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                          [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
                incr added
            }
        }
    }
    if {$pieces == 0} {
        error "eco: no row piece at the end of a hardened inset"
    }
    puts "eco: $added taps in $pieces row pieces at the ends of the hardened insets, [llength $::moved] cells moved aside"
    return $added
}

# Slowest load of each clock tree net of a 16-drive cell whose slowest load edge is over limit, met
# half way (see meet_half_way). Unlike a split, this leaves the feeding cell's load as it was.
proc far_loads {limit} {
    set block [ord::get_db_block]
    set strong {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
    set slow {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $strong} {
            continue
        }
        set out [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]]
        set net [$out getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        set far ""
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set iterm [sta::sta_to_db_pin $pin]
                set far [concat [clock_tree::pin_xy $iterm] [list $iterm]]
            }
        }
        if {$worst > $limit && $far ne ""} {
            lappend slow [list $inst $net $far $worst]
        }
    }
    foreach entry $slow {
        meet_half_way {*}$entry
    }
    return [llength $slow]
}

# Only new and resized cells move: the rest stay where they were routed. The nets whose pins changed
# or moved lose their wires and are routed again, and new long wires get their antenna repair.
proc settle {before mode label tag} {
    set block [ord::get_db_block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::moved} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    # With every cell that the repair left in place locked, a new cell can find no legal place (a slew
    # buffer over a neighbour on a trial of r60); then the placement runs again with all cells free
    # to move, and the nets of the cells that it moves are routed again below
    if {[catch {check_placement -verbose} message]} {
        puts "eco: $mode $label: $message; placed again with every cell free to move"
        detailed_placement
        check_placement -verbose
    }

    set after [instances]
    set rerouted 0
    set nets [touched $before $after]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    set added [expr {[dict size $after] - [dict size $before]}]
    puts "eco: $mode $label, $added cells added, [llength $nets] nets touched, $rerouted more wires taken up"

    global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_$tag.rpt
    set route_args [list -output_drc $::env(OUT_DIR)/drc_$tag.rpt -verbose 1]
    detailed_route {*}$route_args

    # New long wires can break the antenna rules again. The repair runs with a margin even when the
    # router's own check finds nothing, because sign-off judged a met3 ratio of 400.00 against 400 a
    # miss that this check had passed (r21).
    set repairs 0
    while {$repairs < 3} {
        set diodes [diode_count]
        repair_antennas -ratio_margin 10
        detailed_route {*}$route_args
        incr repairs
        if {[diode_count] == $diodes} {
            break
        }
    }
}

report "before the repairs ($mode)"

# Rounds of repair and route. Repairs place their buffers on the straight line between pins, and
# where the router then detours round the SRAMs' pin faces the new wires can miss again (a 2.2 ns
# edge after one round on r17), so the repair runs again on the new extraction. On r17 the misses
# went from 73 to 10, 6 and then 8, each round detouring a few new wires. Up to five rounds are run,
# the last with no change of the clock tree, and a round that changed the tree is always followed by
# one that repairs hold. In shift a second round runs only where the first left a slew miss: its hold
# repair had put a buf_1 230 um from the trk_out[33] pin, a 0.85 ns edge at ss_100C_1v60 (r43).
set rounds [expr {$mode eq "func" ? 5 : 2}]
set balanced 0
for {set round 1} {$round <= $rounds} {incr round} {
    set before [instances]
    set moved {}
    global_route -start_incremental

    # Clock leaves whose routed load left a slow edge at their registers get the stronger inverter.
    # Sign-off holds clock pins to 150 ps at the typical corner, about 0.2 ns at the slow one, and
    # leaves of three registers along an SRAM's output pins reached 202 ps (r18).
    # The trunk behind an inverting root mux is no leaf and stays a clkinv_8 (clock_tree::own_tree): as a
    # clkinv_16 it left the mux's rising edge at 0.564 ns at sign-off's extraction (r118).
    if {$mode eq "func" && $round == 1} {
        set stronger [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
        set upsized 0
        set root [clock_tree::output_net u_core_clk_mux.u_cell X]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8}} {
                continue
            }
            if {[[$inst findITerm A] getNet] eq $root} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            if {[get_property [get_pins [$inst getName]/Y] slew_max] > $::env(ECO_CLOCK_SLEW)} {
                $inst swapMaster $stronger
                incr upsized
            }
        }
        puts "eco: $upsized clock leaves upsized"
    }

    # Tree nets that a 16-drive cell leaves slow get a second cell of the same kind beside it, which
    # takes the loads on the far side. On r20 a gate's buffer drove two inverters 0.9 mm apart over
    # 1.3 mm of wire (0.35 pF, 0.56 ns at the slow corner), and nets routed round the SRAMs doubled
    # their length. The driver's input sees one more pin, and the tree keeps its depth. A lone far
    # load is moved towards its driver (see meet_half_way).
    set tree_changes 0
    if {$mode eq "func" && $round < $rounds} {
        set tree_changes [split_tree_nets $::env(ECO_TREE_SLEW)]
        puts "eco: $tree_changes clock tree nets split"
    }

    # Early branches of the core_clk tree get delay in front, now on extracted wires. The balance on
    # global-route wires left 0.89 ns of skew after extraction (r21), and the splits above made their
    # branches earlier still (1.22 ns on r22). The latest register sets the target, so insertion stays
    # where it was. It runs once, in the first round whose tree is wholly extracted.
    if {$mode eq "func" && !$balanced && $tree_changes == 0 && $round < $rounds} {
        set balanced 1
        set root [clock_tree::output_net u_core_clk_mux.u_cell X]
        set latest {}
        set target [clock_tree::latest_below $root latest]
        set tree_changes [clock_tree::balance $root $latest $target $::env(ECO_TREE_TOLERANCE) 0.0]
        puts "eco: core_clk balanced toward [format %.3f $target] ns, $tree_changes changes"
    }

    # Slew and capacitance. test_mode holds the scan outputs and its own tree constant, and nets
    # under case analysis get no repair, so the repair runs with it lifted.
    if {$mode eq "func"} {
        unset_case_analysis [get_ports test_mode]
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
        set_case_analysis 0 [get_ports test_mode]
    } elseif {$round > 1} {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    }

    # Hold at both corners, the fast one binding. After a change of the tree the new clock nets have
    # no wires yet, so hold waits for the next round's extraction. In a trial of r22 the buffers that it
    # placed against those early arrivals left -0.12 ns of setup in lane 0 once the nets were routed.
    # Hold buffers leave 0.15 ns of setup slack for the wires that the router then gives them.
    if {$tree_changes == 0} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    }

    settle $before $mode "round $round" $round
    extract round$round
    set misses [slew_misses]
    puts "eco: $mode round $round leaves $misses slew misses"
    if {$misses == 0 && $tree_changes == 0} {
        break
    }
}

# Last changes of the clock trees, after the rounds, so that no later repair or balance undoes them or
# works round them. On r45 to r49 the same changes made before the rounds upset the tree's balance.
#
# A gate copy whose registers lie far apart stays slow at their centre: on r75 a copy drove two
# registers 276 um apart over 0.057 pF of wire and came to 183 ps at their clock pins at
# tt_025C_1v80 (150 allowed), after it had moved to their centre. The gate cell's rising edge there is
# 0.164 ns into 0.052 pF and grows by about 2.8 ns/pF, so it reaches 150 ps at about 0.047 pF. Where
# the routed wire (0.2 fF/um) and the pins exceed leaf_load, a clkbuf_8 at the registers' centre
# takes them, and the copy drives only its input: about 0.05 ns more delay to those registers at the
# slow corner. Two other ways were tried. Moving the registers toward the copy left them where they
# were in the dense key store, where legalization found no place nearer (r76, r78: 153.5 and
# 160.2 ps). A second copy on the same clock put two copies behind one delay cell of the balance,
# whose edge went to 0.64 ns, and core_clk skew to 0.80 ns (r79).
proc buffer_copy {net} {
    set leaf_load 0.040
    set pins 0.0
    set xs {}
    set ys {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pins [expr {$pins + [clock_tree::pin_cap $iterm]}]
        lassign [clock_tree::pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend loads $iterm
    }
    set length [expr {[$net getWire] eq "NULL" ? 0.0 : [floorplan::um [[$net getWire] getLength]]}]
    set wire [expr {$length * $clock_tree::wire_cap}]
    if {$wire + $pins <= $leaf_load} {
        return 0
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [clock_tree::new_buffer sky130_fd_sc_hd__clkbuf_8 $x $y leaf_buffer]
    set out [[$buffer findITerm X] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    lappend ::moved [$buffer getName]
    puts [format "eco: %s: %.0f um of wire and %.3f pF of pins over %.3f pF, %s takes its %d registers" \
              [$net getName] $length $pins $leaf_load [$buffer getName] [llength $loads]]
    return 1
}

# func: where a register clock pin's edge at the slow corner is still over ECO_LEAF_SLEW, the cell that
# drives it moves toward the centre of its loads: all the way when they are within half of
# ECO_TREE_REACH, half way when they are farther, so that its input wire takes the other half. Sign-off
# holds register clock pins to 150 ps at tt_025C_1v80; 0.283 ns at the slow corner came to 201.8 ps
# there and 0.201 ns to 143 ps (r47). On r47 the five registers of u_regs behind u_gate_ctrl had the
# clkbuf_16 beside their gate 600 um away. Moving the buffer half way gave 125.9 ps at tt and delayed
# them by about 0.34 ns (r51); a second clkbuf_16 among them delayed them as much and left less setup
# slack (r50), and moving the gate with its buffer put 1.57 ns edges on the gate, whose clock came from a
# delay cell of the balance (r52).
proc leaf_moves {limit} {
    set block [ord::get_db_block]
    set slow {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin slew_max] <= $limit} {
            continue
        }
        dict lappend slow [[$iterm getNet] getName] [get_property $pin slew_max]
    }
    set count 0
    dict for {name slews} $slow {
        set net [$block findNet $name]
        set driver ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lassign [clock_tree::pin_xy $iterm] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {$driver eq ""} {
            puts "eco: $name has no cell driver and stays"
            continue
        }
        lassign [clock_tree::centre $driver] x0 y0
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        set fraction [expr {$distance <= $::env(ECO_TREE_REACH) / 2.0 ? 1.0 : 0.5}]
        $driver setPlacementStatus PLACED
        $driver setLocation [floorplan::dbu [expr {$x0 + $fraction * ($x - $x0)}]] \
                            [floorplan::dbu [expr {$y0 + $fraction * ($y - $y0)}]]
        lappend ::moved [$driver getName]
        puts [format "eco: %s: %d register clock pins up to %.3f ns, %s moved %.0f um toward its %d loads %.0f um away" \
                  $name [llength $slews] [tcl::mathfunc::max {*}$slews] [$driver getName] \
                  [expr {$fraction * $distance}] [llength $xs] $distance]
        if {[regexp {__s?dlclkp_[0-9]+$} [[$driver getMaster] getName]]} {
            buffer_copy $net
        }
        incr count
    }
    return $count
}

# core_clk balance on the routed tree, after the rounds. The balance on placement and global-route
# wires sets its target at the latest register of its first pass, and its delay cells are sized there;
# on the routed tree of r56 307 of the 450 latest registers sat behind such a cell, and the repair
# rounds, which split slow tree nets, left no round for the balance on extracted wires. Here delay
# chains whose registers all arrive later than the latest register behind no delay cell are shortened
# by that excess, and then every branch earlier than the new latest by more than ECO_TREE_TOLERANCE
# gets delay in front.

# Latest arrival at the registers below a net that no delay cell delays
proc natural_latest {net delayed} {
    set worst -1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__diode_[0-9]+$} $master]} {
            continue
        }
        if {[clock_tree::tree_cell $inst]} {
            set below [expr {$delayed || [string match core_clk_delay* [$inst getName]]}]
            set worst [expr {max($worst, [natural_latest [[clock_tree::output_of $inst] getNet] $below])}]
        } elseif {!$delayed} {
            set worst [expr {max($worst, [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise])}]
        }
    }
    return $worst
}

# Heads of the delay chains below a net: delay cells whose input no delay cell drives
proc chain_heads {net} {
    set heads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![clock_tree::tree_cell $inst]} {
            continue
        }
        if {[string match core_clk_delay* [$inst getName]]} {
            lappend heads $inst
            continue
        }
        set heads [concat $heads [chain_heads [[clock_tree::output_of $inst] getNet]]]
    }
    return $heads
}

# Takes out a delay chain from its head: the pins that its last cell drove go back onto the head's
# input net
proc remove_chain {head} {
    set block [ord::get_db_block]
    set input [[$head findITerm A] getNet]
    set cells [list $head]
    set net [[clock_tree::output_of $head] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [string match core_clk_delay* [[[lindex $loads 0] getInst] getName]]} {
            set cell [[lindex $loads 0] getInst]
            lappend cells $cell
            set net [[clock_tree::output_of $cell] getNet]
        } else {
            break
        }
    }
    foreach iterm $loads {
        if {[regexp {__diode_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
            continue
        }
        $iterm disconnect
        $iterm connect $input
    }
    foreach cell $cells {
        set out [[clock_tree::output_of $cell] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out
    }
    return [llength $cells]
}

# Shortens a delay chain by about excess ns, and at most by excess and the tolerance: from its end,
# each delay cell steps down to the next smaller delay cell, and the last cells, down to clkbuf_2,
# come out. The head stays unless its loads are light. Taking whole chains out put their loads back
# onto the tree nets and slowed those nets' drivers: on r107 the latest register went from 4.012 to
# 4.177 ns after 330 chains came out. Returns the count of cells changed or taken out.
proc shorten_chain {head excess} {
    set cells [list $head]
    set net [[clock_tree::output_of $head] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [string match core_clk_delay* [[[lindex $loads 0] getInst] getName]]} {
            set cell [[lindex $loads 0] getInst]
            lappend cells $cell
            set net [[clock_tree::output_of $cell] getNet]
        } else {
            break
        }
    }
    set steps {}
    foreach {master step} $clock_tree::delay_cells {
        lappend steps $master $step
    }
    set masters [dict keys $steps]
    set limit [expr {$excess + $::env(ECO_TREE_TOLERANCE)}]
    set reduced 0.0
    set changed 0
    set last [expr {[llength $cells] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set cell [lindex $cells $index]
        while {1} {
            set master [[$cell getMaster] getName]
            set position [lsearch -exact $masters $master]
            if {$position < 0} {
                break
            }
            if {$position == [llength $masters] - 1} {
                # The smallest cell comes out where it ends the chain, and the head too where its
                # loads are light, such as a gate copy's clock pin
                set light [expr {[tcl::mathop::+ 0.0 {*}[lmap iterm $loads {clock_tree::pin_cap $iterm}]] <= 0.01}]
                if {$index == $last && ($index > 0 || $light) && $reduced + [dict get $steps $master] <= $limit} {
                    set reduced [expr {$reduced + [dict get $steps $master]}]
                    set end [expr {$index > 0 ? [[clock_tree::output_of [lindex $cells [expr {$index - 1}]]] getNet] : [[$cell findITerm A] getNet]}]
                    set out [[clock_tree::output_of $cell] getNet]
                    foreach iterm $loads {
                        $iterm disconnect
                        $iterm connect $end
                    }
                    odb::dbInst_destroy $cell
                    odb::dbNet_destroy $out
                    incr last -1
                    incr changed
                }
                break
            }
            set smaller [lindex $masters [expr {$position + 1}]]
            set step [expr {[dict get $steps $master] - [dict get $steps $smaller]}]
            if {$reduced + $step > $limit} {
                break
            }
            $cell swapMaster [[ord::get_db] findMaster $smaller]
            lappend ::moved [$cell getName]
            set reduced [expr {$reduced + $step}]
            incr changed
        }
        if {$index < $last} {
            break
        }
    }
    return $changed
}

proc trim_and_balance {} {
    set root [clock_tree::output_net u_core_clk_mux.u_cell X]
    set latest {}
    set top [clock_tree::latest_below $root latest]
    set natural [natural_latest $root 0]
    set removed 0
    set chains 0

    # Every register behind some delay cell leaves no natural latest to trim toward, and the chains
    # stay: on r66's tree, where the earlier balances had delayed every branch somewhere, a trim toward
    # none took out all 316 delay cells and left setup at -1.412 ns after the new balance
    if {$natural < 0} {
        puts [format "eco: core_clk latest %.3f ns, no register behind no delay cell; the delay chains stay" $top]
        return 0
    }
    foreach head [chain_heads $root] {
        set excess [expr {[dict get $latest [$head getName]] - $natural}]
        if {$excess > $::env(ECO_TREE_TOLERANCE)} {
            set cells [shorten_chain $head $excess]
            if {$cells > 0} {
                incr removed $cells
                incr chains
            }
        }
    }
    puts [format "eco: core_clk latest %.3f ns, %.3f ns behind no delay cell; %d delay cells of %d chains made smaller or taken out" \
              $top $natural $removed $chains]
    return $removed
}

proc balance_routed {} {
    set root [clock_tree::output_net u_core_clk_mux.u_cell X]
    set latest {}
    set target [clock_tree::latest_below $root latest]
    set changes [clock_tree::balance $root $latest $target $::env(ECO_TREE_TOLERANCE) 0.0]
    puts [format "eco: core_clk balanced on routed wires toward %.3f ns, %d changes" $target $changes]
    return $changes
}

# Clock pins below a net, through buffers, inverters, delay cells and clock gates
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[clock_tree::tree_cell $inst] || [regexp {__(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            # The antenna repair's load cells have no output net
            set out [[clock_tree::output_of $inst] getNet]
            if {$out ne "NULL"} {
                set sinks [concat $sinks [tree_sinks $out]]
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# shift: every register runs on scan_clk, and each clock mux takes it at its scan input. Delay cells
# in front of that input move the registers behind a mux toward a place against the mean arrival of
# every other register, which stands in for sign-off's mean over the registers at ports (4.648 ns at
# ss_100C_1v60 on r47). The repair after the trees takes these branches for data nets, since scan_clk
# is no clock in func, and rebuilt them without the delay cells that the trees had put there (r43), so
# the cells go in here, after every repair of func.
# - The register port's short tree left its registers 1.67 ns ahead of the mean against 1.2 ns allowed
#   (r47); they go to the mean.
# - The capture flops take fe_data, timed from the mean with 16 ns of input delay. The falling-edge
#   flops have half the 40 ns period, 1.2 ns of uncertainty and 0.45 ns of setup, and the pins reach
#   them in 0.26 ns, so their clock may come at most 2.1 ns before the mean; the rising-edge flops
#   hold their data only while their clock comes less than about 0.2 ns after it. With the core tree
#   0.34 ns later than on r47 they came 2.7 ns before the mean and missed setup by 0.63 ns (r53b), so
#   they go to 0.9 ns before it, the middle of that window.
proc scan_branch_delay {mux pattern lead} {
    set block [ord::get_db_block]
    set pin [[$block findInst $mux] findITerm A1]
    set behind [tree_sinks [clock_tree::output_net $mux X]]
    set own_sum 0.0
    set own_count 0
    set other_sum 0.0
    set other_count 0
    foreach clock_pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $clock_pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $clock_pin arrival_max_rise]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$name ni $behind} {
            set other_sum [expr {$other_sum + $arrival}]
            incr other_count
        } elseif {[string match $pattern [[$iterm getInst] getName]]} {
            set own_sum [expr {$own_sum + $arrival}]
            incr own_count
        }
    }
    if {$own_count == 0 || $other_count == 0} {
        error "eco: no registers found behind $mux ($own_count) or elsewhere ($other_count)"
    }
    set early [expr {$other_sum / $other_count - $lead - $own_sum / $own_count}]
    puts [format "eco: %d registers behind %s arrive %.3f ns before %.1f ns ahead of the mean of the other %d" \
              $own_count $mux $early $lead $other_count]
    lassign [clock_tree::centre [$pin getInst]] x y
    set net [$pin getNet]
    set added 0.0
    set count 0
    foreach {master step} $clock_tree::delay_cells {
        while {$added + $step <= $early + 0.25} {
            set cell [clock_tree::new_buffer $master $x $y scan_clk_delay]
            [$cell findITerm A] connect $net
            set net [[$cell findITerm X] getNet]
            set added [expr {$added + $step}]
            incr count
        }
    }
    if {$count > 0} {
        $pin disconnect
        $pin connect $net
    }
    puts [format "eco: %d delay cells of about %.2f ns in front of %s/A1" $count $added $mux]
    return $count
}

# func: a leaf whose registers take an input port within 0.3 ns of its budget gets delay cells in front,
# so that its registers come up to 0.2 ns after the mean arrival of the registers, which the ports'
# budgets count from (300 ps either side of it are allowed at the ports). The snapshot's tag registers
# came 0.14 ns before that mean on the flow's extraction and 0.53 ns before sign-off's mean, and
# tag_time[37] missed setup at sign-off by 0.104 ns while the flow read +0.03 ns (r84). The delay cells'
# own steps (0.2 ns and up, after 0.1 ns for the extra wire) set the least delay worth adding.
proc input_register_delay {slack_limit} {
    set arrivals {}
    set sum 0.0
    set count 0
    foreach clock_pin [all_registers -clock core_clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $clock_pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $clock_pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        incr count
        set name [[$iterm getNet] getName]
        if {![dict exists $arrivals $name] || [dict get $arrivals $name] < $arrival} {
            dict set arrivals $name $arrival
        }
    }
    set mean [expr {$sum / $count}]

    set leaves {}
    foreach path [find_timing_paths -from [all_inputs] -to [all_registers -clock core_clk -data_pins] \
                      -slack_max $slack_limit -group_path_count 1000 -endpoint_path_count 1] {
        set flop [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
        set clock_iterm [$flop findITerm CLK]
        if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
            set net [$clock_iterm getNet]
            dict set leaves [$net getName] $net
        }
    }

    set changes 0
    dict for {name net} $leaves {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![clock_tree::tree_cell $driver] || ![dict exists $arrivals $name]} {
            continue
        }
        set early [expr {$mean - [dict get $arrivals $name]}]
        set input [$driver findITerm A]
        set added 0.0
        if {$early + 0.2 >= 0.3 && $input ne "NULL"} {
            set added [clock_tree::delay_in_front $input [expr {$early + 0.2}]]
        }
        puts [format "eco: %s at %.3f ns, %.3f ns before the mean of %d registers; %.2f ns of delay in front of %s" \
                  $name [dict get $arrivals $name] $early $count $added [$driver getName]]
        if {$added > 0.0} {
            incr changes
        }
    }
    return $changes
}

# func: the core_clk mux at the root of the tree at drive 8. On sign-off's extraction of r86 the mux2_4
# there took 0.455 ns at ss_100C_1v60 and the latest register came at 4.027 ns, over the 4.0 ns limit;
# a mux2_8 in its place put every core_clk register 0.093 ns earlier on the same parasitics. Every
# register moves by the same time, so skew and the paths between them stay as they were. A mux2i_4
# that the tree was built on (clock_tree::inverting_mux) stays, since no mux2i is stronger.
proc root_mux_drive {} {
    set inst [[ord::get_db_block] findInst u_core_clk_mux.u_cell]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: no core_clk mux or no mux2_8 in the library"
    }
    if {[clock_tree::inverts $inst]} {
        return 0
    }
    if {[$inst getMaster] eq $master} {
        return 0
    }
    $inst swapMaster $master
    lappend ::moved [$inst getName]
    puts "eco: u_core_clk_mux.u_cell now [$master getName]"
    return 1
}

# The leaves go first, since a leaf buffer puts its registers a stage later: on r108 the
# latest registers sat behind the leaf buffers that came after the balance, 0.08 ns after the rest.
if {$mode eq "func"} {
    foreach step {leaves trim balance} {
        set before [instances]
        set moved {}
        global_route -start_incremental
        switch $step {
            leaves {
                set done [leaf_moves $::env(ECO_LEAF_SLEW)]
            }
            trim {
                set done [trim_and_balance]
            }
            balance {
                set done [balance_routed]
            }
        }
        if {$done > 0} {
            settle $before $mode "core_clk $step" $step
            extract $step
        } else {
            global_route -end_incremental
        }
    }
    # Delay put in front of early branches after the last setup repair moves launch clocks later: on
    # a trial of r56 with 749 such cells a lane's long control path lost 1.6 ns. Setup, then hold,
    # are repaired on the new wires where the slow corner misses.
    if {[sta::worst_slack -max] < 0.0} {
        set before [instances]
        set moved {}
        global_route -start_incremental
        repair_timing -setup -setup_margin 0.05 -verbose
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
        settle $before $mode "setup repair after the balance" balance_setup
        extract balance_setup
    }
}

set before [instances]
set moved {}
global_route -start_incremental
if {$mode eq "func"} {
    set changes [input_register_delay 0.3]
    incr changes [root_mux_drive]
} else {
    # The core_clk tree rebuilt with its gates copied beside their registers (r56) put the core
    # registers 1.1 ns earlier than before, and the mean of the port registers with them, so that the
    # last trk_clk registers at trk_out came 1.45 ns after it against 1.2 ns allowed. The core registers
    # go to the mean of the others first, and the register port and capture flops are placed against
    # the mean that results.
    set changes [scan_branch_delay u_core_clk_mux.u_cell * [expr {[info exists ::env(ECO_CORE_SCAN_LEAD)] ? $::env(ECO_CORE_SCAN_LEAD) : 0.0}]]
    incr changes [scan_branch_delay u_reg_clk_mux.u_cell * 0.0]
    # With the trk_clk mux among the feedthrough's registers in the middle of the core, scan_clk reaches it
    # over 600 um and those registers came 1.87 ns before the mean at the ports, against 1.2 ns allowed
    # (r74); ECO_TRK_SCAN_ALIGN puts them to the mean too
    if {[info exists ::env(ECO_TRK_SCAN_ALIGN)] && $::env(ECO_TRK_SCAN_ALIGN)} {
        incr changes [scan_branch_delay u_trk_clk_mux.u_cell * 0.0]
    }
    # The rising-edge capture flops stand for all eight: the timer gives the falling-edge ones the
    # rising arrival of their inverted clock, half a period later
    incr changes [scan_branch_delay u_fe_clk_mux.u_cell {u_fe_capture.i_capture*} 0.9]
}
if {$changes > 0} {
    settle $before $mode "clock changes" clocks
    extract clocks

    # The moved clock edges can leave hold misses, and the hold buffers slew misses (three on a trial
    # of r47 in r50), so hold and then slew are repaired on the new wires, each routed before the next
    foreach pass {hold slew} {
        if {$pass eq "slew" && [slew_misses] == 0} {
            break
        }
        set before [instances]
        set moved {}
        global_route -start_incremental
        if {$pass eq "hold"} {
            repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
        } elseif {$mode eq "func"} {
            unset_case_analysis [get_ports test_mode]
            repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
            set_case_analysis 0 [get_ports test_mode]
        } else {
            repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
        }
        if {[llength [touched $before [instances]]] > 0} {
            settle $before $mode "$pass repair after the clock changes" clocks_$pass
            extract clocks_$pass
        } else {
            global_route -end_incremental
        }
    }
    puts "eco: $mode clock changes leave [slew_misses] slew misses"
} else {
    global_route -end_incremental
}

# The balance and the clock changes above can leave a tree net slow that the rounds did not split: on
# r96 the balance hung eight delay chains on one clkinv_16 whose input a delay cell had fed during the
# rounds, so the rounds left it alone, and its net read 0.422 ns here but 0.556 ns at sign-off, past
# the 0.5 ns limit, at a delay cell 440 um north of the other seven. So the slowest load of each tree
# net over the rounds' limit is met half way (0.522 ns at sign-off at the new repeater's input on r96's
# layout, r101). Trials that were not kept: a split by the rounds' rule, 0.554 ns (r99); the split's new
# driver half way to its loads, 0.528 ns (r100); a split at 0.36 ns, six nets split and the flow's skew
# from 0.479 to 0.937 ns (r98); the split and then this pass at 0.36 ns, which moved tree cells and left
# 0.66 ns edges on the flow's extraction and stopped the shift repairs (r102).
if {$mode eq "func"} {
    set before [instances]
    set moved {}
    global_route -start_incremental
    set late [far_loads $::env(ECO_TREE_SLEW)]
    puts "eco: $late slow clock tree loads met half way after the balance"
    if {$late > 0} {
        settle $before $mode "late far loads" late_far_loads
        extract late_far_loads
    } else {
        global_route -end_incremental
    }
}

if {$mode eq "func"} {
    set before [instances]
    set moved {}
    global_route -start_incremental
    inset_taps
    settle $before $mode "inset taps" inset_taps
    extract inset_taps
}

check_antennas -report_file $::env(OUT_DIR)/antennas.log

# Every net with two pins or more has wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "eco: [$net getName] has no wires"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco: $unrouted nets are not routed"
}

report "after the repairs ($mode)"
write_db $::env(OUT_DB)
