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
source $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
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

# Slew violations in the func mode, test_mode lifted
proc slew_misses {} {
    if {$::mode ne "func"} {
        return 0
    }
    unset_case_analysis [get_ports test_mode]
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports test_mode]
    return $count
}

report "before the repairs ($mode)"

# Rounds of repair and route. Repairs place their buffers on the straight line between pins, and
# where the router then detours round the SRAMs' pin faces the new wires can miss again (a 2.2 ns
# edge after one round on r17), so the repair runs again on the new extraction. On r17 the misses
# went from 73 to 10, 6 and then 8, each round detouring a few new wires, so two rounds are run.
set rounds [expr {$mode eq "func" ? 2 : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
    set before [instances]
    global_route -start_incremental

    # Clock leaves whose routed load left a slow edge at their registers get the stronger inverter.
    # Sign-off holds clock pins to 150 ps at the typical corner, about 0.2 ns at the slow one, and
    # leaves of three registers along an SRAM's output pins reached 202 ps (r18).
    if {$mode eq "func" && $round == 1} {
        set stronger [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
        set upsized 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8}} {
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

    # Slew and capacitance. test_mode holds the scan outputs and its own tree constant, and nets
    # under case analysis get no repair, so the repair runs with it lifted.
    if {$mode eq "func"} {
        unset_case_analysis [get_ports test_mode]
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
        set_case_analysis 0 [get_ports test_mode]
    }

    # Hold at both corners, the fast one binding
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

    # Only new and resized cells move: the rest stay where they were routed
    set fixed {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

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
    puts "eco: $mode round $round, $added cells added, [llength $nets] nets touched, $rerouted more wires taken up"

    global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_$round.rpt
    set route_args [list -output_drc $::env(OUT_DIR)/drc_$round.rpt -verbose 1]
    detailed_route {*}$route_args

    # New long wires can break the antenna rules again
    set repairs 0
    while {[check_antennas] > 0 && $repairs < 3} {
        repair_antennas -ratio_margin 30
        detailed_route {*}$route_args
        incr repairs
    }

    extract round$round
    set misses [slew_misses]
    puts "eco: $mode round $round leaves $misses slew misses"
    if {$misses == 0} {
        break
    }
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
