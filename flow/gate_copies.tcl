# Copies of the clock gates beside their registers, made after the first global placement and before
# the scan chains are stitched, so that every copy's test enable is on scan_en and every register
# still lands in a chain.
#
# A lane's gate drove 2,264 to 2,365 registers over 2,500 x 1,100 um through a buffer and six local
# stages of its own, so its branch joined the core_clk tree four stages above the registers and every
# other register went through as many stages to match (r32, run record r39 to r42). Here each gate
# whose registers do not fit one leaf is copied, one copy a placement cluster of its registers, and the
# copy drives them itself: the gate is the leaf, and one balanced distribution reaches every leaf.
# A copy drives at most copy_load pF of pins and estimated wire: the gate cell's edge at the slow
# corner is 0.18 ns into 0.030 pF and 0.26 ns into 0.050, and sign-off holds clock pins to about
# 0.2 ns there. Only the gate is copied: its enable, a combination of the unit's state, is shared, and
# a buffer tree carries it from its driver to the copies.

source [file join [file dirname [info script]] clock_tree.tcl]

namespace eval gate_copies {
    variable copy_fanout 12
    variable copy_load 0.030
    # Leaves of a register cluster stay on one side of a macro and pairs within this span, as for the
    # tree's own leaves
    variable pair_span 300.0
    variable enable_fanout 12
    variable enable_leaf sky130_fd_sc_hd__buf_4
    variable enable_branch sky130_fd_sc_hd__buf_8

    proc block {} {
        return [ord::get_db_block]
    }

    proc gates {} {
        set found {}
        foreach inst [[block] getInsts] {
            if {[regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend found $inst
            }
        }
        return $found
    }

    proc middle {items} {
        set xs [lmap item $items {lindex $item 0}]
        set ys [lmap item $items {lindex $item 1}]
        return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                     [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    }

    proc place {inst x y} {
        lassign [floorplan::core] x0 y0 x1 y1
        set x [expr {min(max($x, $x0 + 2.0), $x1 - 12.0)}]
        set y [expr {min(max($y, $y0 + 2.0), $y1 - 4.0)}]
        $inst setLocation [floorplan::dbu $x] [floorplan::dbu $y]
        $inst setPlacementStatus PLACED
    }

    # The gate of the register port's command copy stays whole. Its enable comes from flops without
    # reset, and with seven copies beside its 43 registers the equivalence checker found no relation
    # between the registers of the synthesized and routed netlists (r96 to r103), while r103's routed
    # netlist with those copies joined back into the gate was proved in 47 s.
    variable whole {u_regs.u_handshake.u_gate_load.u_cell}

    # The gate and its copies, one a cluster of its registers; returns the copies made
    proc copy {gate} {
        variable copy_fanout
        variable copy_load
        variable pair_span
        variable whole
        set gclk [[$gate findITerm GCLK] getNet]
        if {$gclk eq "NULL" || [$gate getName] in $whole} {
            return {}
        }
        set clock_tree::packing 1
        set groups [clock_tree::clusters [clock_tree::loads $gclk] $copy_fanout $copy_load $pair_span]
        set clock_tree::packing 0
        place $gate {*}[middle [lindex $groups 0]]
        set copies {}
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set name "[$gate getName]_copy$index"
            set inst [odb::dbInst_create [block] [$gate getMaster] $name]
            foreach pin {CLK GATE SCE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$inst findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create [block] ${name}_gclk]
            $net setSigType [$gclk getSigType]
            [$inst findITerm GCLK] connect $net
            foreach item $group {
                set iterm [lindex $item 3]
                $iterm disconnect
                $iterm connect $net
            }
            place $inst {*}[middle $group]
            lappend copies $inst
        }
        return $copies
    }

    # Split pins {x y iterm} in halves across their longer side until each part is small enough
    proc clusters {pins limit} {
        if {[llength $pins] <= $limit} {
            return [list $pins]
        }
        set xs [lmap pin $pins {lindex $pin 0}]
        set ys [lmap pin $pins {lindex $pin 1}]
        set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -real -index $across $pins]
        set half [expr {[llength $sorted] / 2}]
        return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                       [clusters [lrange $sorted $half end] $limit]]
    }

    # Buffer tree from a net's driver to the given input pins on it, built level by level from the leaves
    proc enable_tree {net pins name} {
        variable enable_fanout
        variable enable_leaf
        variable enable_branch
        set items {}
        foreach iterm $pins {
            lappend items [concat [clock_tree::pin_xy $iterm] [list $iterm]]
            $iterm disconnect
        }
        set level 0
        set count 0
        while {[llength $items] > $enable_fanout} {
            set next {}
            foreach group [clusters $items $enable_fanout] {
                set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster \
                    [expr {$level == 0 ? $enable_leaf : $enable_branch}]] ${name}_$count]
                set out [odb::dbNet_create [block] ${name}_${count}_x]
                [$buffer findITerm X] connect $out
                foreach item $group {
                    [lindex $item 2] connect $out
                }
                lassign [middle $group] x y
                place $buffer $x $y
                lappend next [list $x $y [$buffer findITerm A]]
                incr count
            }
            set items $next
            incr level
        }
        foreach item $items {
            [lindex $item 2] connect $net
        }
        return $count
    }

    proc run {} {
        set made 0
        set copied 0
        set enables [dict create]
        foreach gate [gates] {
            set copies [copy $gate]
            if {[llength $copies] == 0} {
                continue
            }
            incr copied
            incr made [llength $copies]
            set enable [[$gate findITerm GATE] getNet]
            if {$enable ne "NULL"} {
                foreach inst [concat [list $gate] $copies] {
                    dict lappend enables [$enable getName] [$inst findITerm GATE]
                }
            }
        }
        set buffers 0
        set trees 0
        dict for {name pins} $enables {
            if {[llength $pins] > 1} {
                incr buffers [enable_tree [[block] findNet $name] $pins gate_enable_$trees]
                incr trees
            }
        }
        puts "gate_copies: $copied of [llength [gates]] clock gates copied, $made copies, $buffers enable buffers in $trees trees"
    }
}
