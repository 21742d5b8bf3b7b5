# Report of a clock tree as built: for every sink of a clock, the cells from the clock mux to its clock
# pin, and the arrival of the clock's rising source edge at each pin on the way. Writes a line a sink
# (tree_sinks.tsv) and a summary by group of registers (tree_report.txt): count, late latency, cells
# from the mux, and where the delay goes, by kind of cell and in the wires. The groups are the clock
# gate above a sink (its copies counted with it), the ungated registers and the SRAM clock pins.
# A report, not a check: it exits 2 only when it cannot run.
#
# Environment as for scripts/clock_tree.tcl, and CLOCK (default core_clk).

set script [file dirname [info script]]
if {[catch {
    source [file join $script timing_session.tcl]
    set clock [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "core_clk"}]
    set waveform [lmap time [[get_clocks $clock] waveform] {expr {$time * 1e9}}]

    # Arrival of the clock's rising source edge at a pin in a transition, latest path, in ns
    proc arrival {pin transition} {
        global clock waveform
        set found ""
        foreach path [clock_arrivals $pin $transition max] {
            lassign $path name edge time
            if {$name eq $clock && $edge eq "rise"} {
                set found [expr {$found eq "" ? $time : max($found, $time)}]
            }
        }
        if {$found eq ""} {
            fail "clock_tree_report: $clock rise does not reach [get_full_name $pin] as $transition"
        }
        return [expr {$found - [lindex $waveform 0]}]
    }

    proc sta_pin {inst name} {
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {$pin eq ""} {
            fail "clock_tree_report: no pin [$inst getName]/$name"
        }
        return $pin
    }

    # Kind of a tree cell, its input pin and whether it inverts; "" for the end of the walk
    proc kind {inst} {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[regexp {__mux2i?_[0-9]+$} $master]} {
            return {mux {} 0}
        }
        if {[regexp {__s?dlclkp_[0-9]+$} $master]} {
            return {gate CLK 0}
        }
        if {[regexp {__clkdlybuf4s[0-9]+_[0-9]+$|__dlygate|__dlymetal} $master] || [string match *delay* $name]} {
            return {delay A 0}
        }
        if {[regexp {__(clkinv|inv)_[0-9]+$} $master]} {
            return {inverter A 1}
        }
        if {[regexp {__(clkbuf|buf)_[0-9]+$} $master]} {
            return {buffer A 0}
        }
        fail "clock_tree_report: [$inst getName] ($master) on the clock path is of no known kind"
    }

    # Stages above a net down to its driver's output: a list of {kind inst master cell_delay wire_in}
    # and the arrival at the driver's output, cached by net
    set above [dict create]
    proc stages_above {net parity} {
        global above
        set key "[$net getName] $parity"
        if {[dict exists $above $key]} {
            return [dict get $above $key]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            fail "clock_tree_report: [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        lassign [kind $inst] kind input invert
        set out [sta_pin $inst [[$driver getMTerm] getName]]
        set out_arrival [arrival $out [expr {$parity ? "fall" : "rise"}]]
        if {$kind eq "mux"} {
            set result [list [list [list mux [$inst getName] [[$inst getMaster] getName] $out_arrival 0.0]] $out_arrival]
        } else {
            set in_parity [expr {$parity ^ $invert}]
            set in_net [[$inst findITerm $input] getNet]
            lassign [stages_above $in_net $in_parity] stages prev_out
            set in_arrival [arrival [sta_pin $inst $input] [expr {$in_parity ? "fall" : "rise"}]]
            lappend stages [list $kind [$inst getName] [[$inst getMaster] getName] \
                [expr {$out_arrival - $in_arrival}] [expr {$in_arrival - $prev_out}]]
            set result [list $stages $out_arrival]
        }
        dict set above $key $result
        return $result
    }

    proc group_of {stages pin} {
        if {[get_property $pin lib_pin_name] in {clk0 clk1}} {
            return "SRAM clock pins"
        }
        foreach stage [lreverse $stages] {
            if {[lindex $stage 0] eq "gate"} {
                set name [lindex $stage 1]
                regsub {_copy[0-9]+$} $name {} name
                regsub {\.u_cell$} $name {} name
                regsub -all {\\} $name {} name
                if {[regexp {^gen_lane\[([0-9]+)\]} $name -> lane]} {
                    return "lane $lane gate"
                }
                if {[string match u_regs* $name]} {
                    return "register file gates"
                }
                return "gate $name"
            }
        }
        return "ungated"
    }

    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
        fail "clock_tree_report: $clock reaches no register"
    }
    set rows [open $::env(OUT)/tree_sinks.tsv w]
    puts $rows "# sink\tgroup\tlate_ns\tcells\tmux\ttrunk\tinverters\tbuffers\tgates\tdelays\twires\tpath"
    set groups [dict create]
    foreach pin $sinks {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set parity [expr {[active_transition $pin] eq "fall"}]
        lassign [stages_above [$iterm getNet] $parity] stages last_out
        set late [arrival $pin [active_transition $pin]]
        set split [dict create mux 0.0 trunk 0.0 inverter 0.0 buffer 0.0 gate 0.0 delay 0.0 wire [expr {$late - $last_out}]]
        set index 0
        set path {}
        foreach stage $stages {
            lassign $stage kind name master delay wire
            # The first buffer after the mux is the trunk
            if {$index == 1 && $kind eq "buffer"} {
                set kind trunk
            }
            dict set split $kind [expr {[dict get $split $kind] + $delay}]
            dict set split wire [expr {[dict get $split wire] + $wire}]
            regsub {^sky130_fd_sc_hd__} $master {} short
            lappend path $short
            incr index
        }
        set group [group_of $stages $pin]
        set cells [expr {[llength $stages] - 1}]
        puts $rows [join [concat [list [get_full_name $pin] $group [format %.3f $late] $cells] \
            [lmap key {mux trunk inverter buffer gate delay wire} {format %.3f [dict get $split $key]}] [list [join $path ,]]] "\t"]
        dict lappend groups $group [list $late $cells $split]
    }
    close $rows

    set report [open $::env(OUT)/tree_report.txt w]
    proc line {text} {
        puts $text
        puts $::report $text
    }
    line "$clock tree, corner $corner, $parasitics, [file tail $::env(DEF)]"
    line [format "%-44s %6s %15s %8s   %s" group sinks "late (ns)" cells "split of its latest sink: mux trunk inverters buffers gates delays wires (ns)"]
    set all {}
    foreach group [lsort [dict keys $groups]] {
        set members [dict get $groups $group]
        set all [concat $all $members]
        set lates [lmap member $members {lindex $member 0}]
        set counts [lmap member $members {lindex $member 1}]
        set latest [lindex [lsort -real -index 0 -decreasing $members] 0]
        set split [lindex $latest 2]
        line [format "%-44s %6d %6.3f to %5.3f %3d to %2d   %s" $group [llength $members] \
            [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
            [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
            [join [lmap key {mux trunk inverter buffer gate delay wire} {format %.2f [dict get $split $key]}] " "]]
    }
    set lates [lmap member $all {lindex $member 0}]
    line [format "all: %d sinks, late latency %.3f to %.3f ns, spread %.3f ns" [llength $all] \
        [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
        [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]
    close $report
} message]} {
    puts "FAIL clock_tree_report: $message"
    exit 2
}
exit 0
