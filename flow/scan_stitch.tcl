# Scan chains stitched by location after global placement, and the scan_en tree. The clock gates are
# copied beside their registers first (flow/gate_copies.tcl), so that the chains and the scan_en tree
# see every copy.

source [file join [file dirname [info script]] gate_copies.tcl]

namespace eval scan_stitch {
    variable chains 8
    variable strip 40.0
    variable leaf_fanout 16
    variable tree_fanout 8

    proc block {} {
        return [ord::get_db_block]
    }

    proc master_name {inst} {
        return [[$inst getMaster] getName]
    }

    proc centre {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Driver of a net: {port BTERM}, {cell ITERM} or {}
    proc driver {net} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [list cell $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                return [list port $bterm]
            }
        }
        return {}
    }

    # Input pin to follow back through a cell that only carries a clock or signal on
    proc through {master} {
        if {[regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|bufbuf)_[0-9]+$} $master]} {
            return {A 0}
        }
        if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
            return {A 1}
        }
        if {[regexp {__s?dlclkp_[0-9]+$} $master]} {
            return {CLK 0}
        }
        return {}
    }

    # Source of a net behind buffers, inverters and clock gates: {name inversions kind}
    proc origin {net} {
        set inversions 0
        for {set depth 0} {$depth < 64} {incr depth} {
            set found [driver $net]
            if {$found eq {}} {
                return [list "" $inversions none]
            }
            lassign $found kind term
            if {$kind eq "port"} {
                return [list [$term getName] $inversions port]
            }
            set inst [$term getInst]
            set step [through [master_name $inst]]
            if {$step eq {}} {
                return [list [$inst getName] $inversions $inst]
            }
            lassign $step pin invert
            set inversions [expr {$inversions ^ $invert}]
            set net [[$inst findITerm $pin] getNet]
        }
        error "scan_stitch: no source found within 64 cells"
    }

    proc clock_pin {inst} {
        foreach pin {CLK CLK_N} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                return $iterm
            }
        }
        error "scan_stitch: [$inst getName] has no clock pin"
    }

    # Clock root and the edge of the root on which the flop takes data
    proc domain {inst} {
        set iterm [clock_pin $inst]
        lassign [origin [$iterm getNet]] root inversions
        if {$root eq ""} {
            error "scan_stitch: the clock of [$inst getName] has no source"
        }
        if {[[$iterm getMTerm] getName] eq "CLK_N"} {
            set inversions [expr {!$inversions}]
        }
        return [list $root [expr {$inversions ? "fall" : "rise"}]]
    }

    # A flop that takes its data from another clock, a port or a constant may be a synchronizer's
    # first stage, which must never end a chain
    proc first_stage {inst domains} {
        set net [[$inst findITerm D] getNet]
        lassign [origin $net] name inversions kind
        if {$kind eq "none" || $kind eq "port"} {
            return 1
        }
        set master [master_name $kind]
        if {[regexp {__conb_} $master]} {
            return 1
        }
        if {[dict exists $domains $kind]} {
            return [expr {[lindex [dict get $domains $kind] 0] ne [lindex [dict get $domains $inst] 0]}]
        }
        return 0
    }

    # Serpentine order over horizontal strips
    proc by_location {insts} {
        variable strip
        set height [expr {round($strip * [[block] getDbUnitsPerMicron])}]
        set keyed {}
        foreach inst $insts {
            lassign [centre $inst] x y
            set row [expr {$y / $height}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        set ordered {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $item 2]
        }
        return $ordered
    }

    proc net_of {iterm name} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] $name]
            $iterm connect $net
        }
        return $net
    }

    proc new_cell {master name x y} {
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        return $inst
    }

    proc port_net {name} {
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} {
            error "scan_stitch: no port $name"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] $name]
            $bterm connect $net
        }
        return $net
    }

    # Lock-up latch between two flops of different clocks or edges, open while the launching clock rests
    proc lockup {from to count} {
        set pin [clock_pin $from]
        lassign [centre $from] x0 y0
        lassign [centre $to] x1 y1
        if {[[$pin getMTerm] getName] eq "CLK"} {
            set latch [new_cell sky130_fd_sc_hd__dlxtn_1 scan_lockup_$count [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            [$latch findITerm GATE_N] connect [$pin getNet]
        } else {
            set latch [new_cell sky130_fd_sc_hd__dlxtp_1 scan_lockup_$count [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            [$latch findITerm GATE] connect [$pin getNet]
        }
        [$latch findITerm D] connect [net_of [$from findITerm Q] "[$from getName]_scan_q"]
        set net [odb::dbNet_create [block] scan_lockup_${count}_q]
        [$latch findITerm Q] connect $net
        return $net
    }

    # The outputs are tied low in the RTL: the tie goes, and the last flop drives the pin through an AND
    # with test_mode and a buffer. Four chains end on flops without reset, so without the gate scan_out
    # would be unknown after reset in the functional mode.
    proc drive_output {name from index} {
        set net [port_net $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $tie
                }
            }
        }
        lassign [centre $from] x y
        set gate [new_cell sky130_fd_sc_hd__and2_2 scan_out_gate_$index $x $y]
        [$gate findITerm A] connect [net_of [$from findITerm Q] "[$from getName]_scan_q"]
        [$gate findITerm B] connect [port_net test_mode]
        set gated [odb::dbNet_create [block] scan_out_gate_${index}_x]
        [$gate findITerm X] connect $gated
        set buffer [new_cell sky130_fd_sc_hd__buf_2 scan_out_buf_$index $x $y]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $net
    }

    # Split pins {x y iterm} in halves across their longer side until each part is small enough
    proc clusters {pins limit} {
        if {[llength $pins] <= $limit} {
            return [list $pins]
        }
        set xs [lmap pin $pins {lindex $pin 0}]
        set ys [lmap pin $pins {lindex $pin 1}]
        set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index $across $pins]
        set half [expr {[llength $sorted] / 2}]
        return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                       [clusters [lrange $sorted $half end] $limit]]
    }

    # Buffer tree from scan_en to every scan enable pin, built level by level from the leaves
    proc enable_tree {flops} {
        variable leaf_fanout
        variable tree_fanout
        set pins {}
        foreach inst $flops {
            lassign [centre $inst] x y
            lappend pins [list $x $y [$inst findITerm SCE]]
        }
        set level 0
        set limit $leaf_fanout
        set buffers 0
        while {[llength $pins] > $tree_fanout} {
            set next {}
            set count 0
            foreach group [clusters $pins $limit] {
                set xs [lmap pin $group {lindex $pin 0}]
                set ys [lmap pin $group {lindex $pin 1}]
                set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
                set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
                set master [expr {$level == 0 ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_8"}]
                set buffer [new_cell $master scan_en_buf_${level}_$count $x $y]
                set net [odb::dbNet_create [block] scan_en_${level}_$count]
                [$buffer findITerm X] connect $net
                foreach pin $group {
                    [lindex $pin 2] connect $net
                }
                lappend next [list $x $y [$buffer findITerm A]]
                incr count
                incr buffers
            }
            set pins $next
            set limit $tree_fanout
            incr level
        }
        set root [port_net scan_en]
        foreach pin $pins {
            [lindex $pin 2] connect $root
        }
        return [list $buffers $level]
    }

    # Chain file for the scan-shift check: the summary lines of the log, then every chain from scan_in to
    # scan_out, one cell a line (chain, position of the flop, kind, instance, clock root, edge)
    proc write_chains {path summary order} {
        file mkdir [file dirname $path]
        set out [open $path w]
        puts $out "# Scan chains of ace, written by flow/scan_stitch.tcl"
        foreach line $summary {
            puts $out $line
        }
        foreach row $order {
            puts $out [join $row " "]
        }
        close $out
        puts "scan_stitch: chain order in $path"
    }

    proc run {} {
        variable chains
        set flops {}
        foreach inst [[block] getInsts] {
            if {[regexp {^sky130_fd_sc_hd__se?df} [master_name $inst]]} {
                lappend flops $inst
            }
        }
        if {[llength $flops] < $chains} {
            error "scan_stitch: [llength $flops] scan flops for $chains chains"
        }

        # Groups by clock root and edge
        set domains [dict create]
        set groups [dict create]
        foreach inst $flops {
            set key [domain $inst]
            dict set domains $inst $key
            dict lappend groups $key $inst
        }
        set first [dict create]
        foreach inst $flops {
            dict set first $inst [first_stage $inst $domains]
        }

        # Each clock root gets chains of its own, so that the chains add no path between clocks
        # that the functional constraints leave untimed; the largest roots take the spare chains
        set roots [dict create]
        dict for {key members} $groups {
            dict lappend roots [lindex $key 0] $key
        }
        if {[dict size $roots] > $chains} {
            error "scan_stitch: [dict size $roots] clock roots for $chains chains"
        }
        set share [dict create]
        set sizes [dict create]
        dict for {root keys} $roots {
            set size 0
            foreach key $keys {
                incr size [llength [dict get $groups $key]]
            }
            dict set sizes $root $size
            dict set share $root 1
        }
        for {set spare [expr {$chains - [dict size $roots]}]} {$spare > 0} {incr spare -1} {
            set longest ""
            dict for {root size} $sizes {
                if {$longest eq "" || $size / double([dict get $share $root]) >
                        [dict get $sizes $longest] / double([dict get $share $longest])} {
                    set longest $root
                }
            }
            dict incr share $longest
        }

        # Within a root, falling-edge flops go after the rising-edge ones, so that the scan input has a
        # whole period to its first flop. From the north pins to the fe_clk capture flops at the south
        # edge, half a period less the 16 ns tester budget was too short (-0.57 ns at ss_100C_1v60).
        set cuts {}
        foreach root [lsort [dict keys $roots]] {
            set sequence {}
            foreach key [lsort -index 1 -decreasing [dict get $roots $root]] {
                set sequence [concat $sequence [by_location [dict get $groups $key]]]
                puts "scan_stitch: clock root $root, [lindex $key 1] edge: [llength [dict get $groups $key]] flops"
            }
            set count [dict get $share $root]
            set total [llength $sequence]
            for {set part 0} {$part < $count} {incr part} {
                lappend cuts [lrange $sequence [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
            }
        }

        set lockups 0
        set total [llength $flops]
        set summary {}
        set order {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            set members [lindex $cuts $chain]

            # The chain ends on a rising-edge flop that is no first stage: the latest such flop moves to the end
            set last [lindex $members end]
            if {[dict get $first $last] || [lindex [dict get $domains $last] 1] eq "fall"} {
                for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
                    set member [lindex $members $i]
                    if {![dict get $first $member] && [lindex [dict get $domains $member] 1] eq "rise"} {
                        set members [concat [lreplace $members $i $i] [list $member]]
                        break
                    }
                }
                set last [lindex $members end]
                if {[dict get $first $last] || [lindex [dict get $domains $last] 1] eq "fall"} {
                    error "scan_stitch: chain $chain has no rising-edge flop that may end it"
                }
            }

            [[lindex $members 0] findITerm SCD] connect [port_net "scan_in\[$chain\]"]
            set joins 0
            set position 1
            lappend order [list $chain $position flop [[lindex $members 0] getName] {*}[dict get $domains [lindex $members 0]]]
            # A rising-edge flop feeds a falling-edge one of its root directly, half a period later, and a
            # falling-edge flop feeds a rising-edge one through a lock-up latch, a period and a half later,
            # so the chain still shifts once for each flop. Another root is always behind a latch.
            foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
                lassign [dict get $domains $from] from_root from_edge
                lassign [dict get $domains $to] to_root to_edge
                if {$from_root ne $to_root || ($from_edge eq "fall" && $to_edge eq "rise")} {
                    set net [lockup $from $to $lockups]
                    lappend order [list $chain - latch scan_lockup_$lockups - -]
                    incr lockups
                    incr joins
                } else {
                    set net [net_of [$from findITerm Q] "[$from getName]_scan_q"]
                }
                [$to findITerm SCD] connect $net
                incr position
                lappend order [list $chain $position flop [$to getName] {*}[dict get $domains $to]]
            }
            drive_output "scan_out\[$chain\]" [lindex $members end] $chain
            lappend summary "scan_stitch: chain $chain: [llength $members] flops, $joins lock-up latches"
            puts [lindex $summary end]
        }

        lappend summary "scan_stitch: $total flops in $chains chains, $lockups lock-up latches"
        puts [lindex $summary end]
        write_chains $::env(ACE_SCAN_CHAINS) $summary $order

        # The test enables of the clock gates and their copies join the scan_en tree: one net from the
        # pin to some thousand of them would be repaired into a chain
        set root [port_net scan_en]
        set enabled $flops
        foreach inst [[block] getInsts] {
            if {[regexp {__sdlclkp_[0-9]+$} [master_name $inst]] && [[$inst findITerm SCE] getNet] eq $root} {
                [$inst findITerm SCE] disconnect
                lappend enabled $inst
            }
        }
        lassign [enable_tree $enabled] buffers levels
        puts "scan_stitch: scan_en tree of $buffers buffers in $levels levels"
    }
}

gate_copies::run
scan_stitch::run
