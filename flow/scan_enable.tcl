# After the placement's timing repair: no net of the scan_en tree drives more than `limit` pins, as the
# floorplan check asks. The repair may rebuffer the tree on the clock gates' test enables: on r74 one
# clkinv_16 of its own drove 34 tree buffers and 23 gate test enables. Such a driver gets copies of
# itself on the same input, each taking a group of the loads by place, so the tree keeps its depth and
# its parity.

namespace eval scan_enable {
    variable limit 50
    variable pass {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|bufbuf)_[0-9]+$}
    variable invert {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
    variable count 0

    proc block {} {
        return [ord::get_db_block]
    }

    proc output {inst} {
        set pin [$inst findITerm X]
        return [expr {$pin ne "NULL" ? $pin : [$inst findITerm Y]}]
    }

    # Nets of the tree: from the scan_en pin through buffers and inverters on their A input
    proc tree_nets {} {
        variable pass
        variable invert
        set port [[block] findBTerm scan_en]
        if {$port eq "NULL"} {
            error "scan_enable: the block has no scan_en pin"
        }
        set seen [dict create]
        set nets {}
        set frontier [list [$port getNet]]
        while {[llength $frontier] > 0} {
            set next {}
            foreach net $frontier {
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                lappend nets $net
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} {
                        continue
                    }
                    set master [[[$iterm getInst] getMaster] getName]
                    if {[regexp $pass $master] || [regexp $invert $master]} {
                        lappend next [[output [$iterm getInst]] getNet]
                    }
                }
            }
            set frontier $next
        }
        return $nets
    }

    proc xy {iterm} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        return [list $x $y]
    }

    # Loads of one net in groups of at most `limit`, cut along the longer side of their box
    proc groups {items} {
        variable limit
        if {[llength $items] <= $limit} {
            return [list $items]
        }
        set xs [lmap item $items {lindex $item 0}]
        set ys [lmap item $items {lindex $item 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index $axis $items]
        set half [expr {[llength $sorted] / 2}]
        return [concat [groups [lrange $sorted 0 [expr {$half - 1}]]] [groups [lrange $sorted $half end]]]
    }

    proc split {net} {
        variable limit
        variable count
        set driver ""
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend items [concat [xy $iterm] [list $iterm]]
            }
        }
        if {[llength $items] <= $limit} {
            return 0
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
            error "scan_enable: [$net getName] drives [llength $items] pins and has no buffer to copy"
        }
        set input [[$driver findITerm A] getNet]
        set master [$driver getMaster]
        set made 0
        foreach group [lrange [groups $items] 1 end] {
            while {[[block] findInst scan_en_split_$count] ne "NULL"} {
                incr count
            }
            set name scan_en_split_$count
            set copy [odb::dbInst_create [block] $master $name]
            [$copy findITerm A] connect $input
            set out [odb::dbNet_create [block] ${name}_x]
            [output $copy] connect $out
            set x 0
            set y 0
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $out
                set x [expr {$x + [lindex $item 0]}]
                set y [expr {$y + [lindex $item 1]}]
            }
            $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr made
        }
        puts "scan_enable: [$net getName] drove [llength $items] pins; [$driver getName] copied $made times"
        return $made
    }

    # Up to three passes, since a copy adds a load on its driver's input net
    proc run {} {
        variable limit
        set made 0
        for {set pass 0} {$pass < 3} {incr pass} {
            set changes 0
            foreach net [tree_nets] {
                incr changes [split $net]
            }
            incr made $changes
            if {$changes == 0} {
                break
            }
        }
        foreach net [tree_nets] {
            set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
            if {$loads > $limit} {
                error "scan_enable: [$net getName] still drives $loads pins"
            }
        }
        puts "scan_enable: $made buffers copied, every scan_en tree net within $limit pins"
        return $made
    }
}

if {[scan_enable::run] > 0} {
    detailed_placement
    check_placement -verbose
}
