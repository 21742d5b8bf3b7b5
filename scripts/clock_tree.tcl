# Checks the core_clk and trk_clk trees and the fe_clk insertion at the capture flops against their targets

# A Tcl error is a failure to run, never a miss
set script [file dirname [info script]]
if {[catch {
    source [file join $script timing_session.tcl]

    set limits {
        core_clk {insertion 4.0 skew 0.6}
        trk_clk {skew 0.6}
    }
    set capture_insertion 2.0
    set misses 0
    set report [open $::env(OUT)/clock_tree.txt w]

    proc line {text} {
        puts $text
        puts $::report $text
    }

    line "corner $corner, $parasitics, [file tail $::env(DEF)]"

    # Every sink of each tree, SRAM clock pins included
    foreach {clock limit} $limits {
        set sinks [all_registers -clock $clock -clock_pins]
        if {[llength $sinks] == 0} {
            fail "clock_tree: $clock reaches no register"
        }
        set srams 0
        set late_high ""
        set late_low ""
        set early_low ""
        set tied {}
        foreach pin $sinks {
            # The SRAMs' unused clk1 pins are tied off and carry no clock
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                lappend tied [get_full_name $pin]
                continue
            }
            if {[get_property $pin lib_pin_name] in {clk0 clk1}} {
                incr srams
            }
            set late [sink_latency $pin $clock max]
            set early [sink_latency $pin $clock min]
            if {$late_high eq "" || $late > [lindex $late_high 0]} {
                set late_high [list $late [get_full_name $pin]]
            }
            if {$late_low eq "" || $late < [lindex $late_low 0]} {
                set late_low [list $late [get_full_name $pin]]
            }
            if {$early_low eq "" || $early < $early_low} {
                set early_low $early
            }
        }
        set insertion [lindex $late_high 0]
        set skew [expr {$insertion - [lindex $late_low 0]}]
        line [format "%s: %d sinks (%d SRAM clock pins), late latency %.3f to %.3f ns, early from %.3f ns" \
                  $clock [expr {[llength $sinks] - [llength $tied]}] $srams [lindex $late_low 0] $insertion $early_low]
        if {[llength $tied] > 0} {
            line "  tied off, not sinks: [lsort $tied]"
        }
        line "  latest  [lindex $late_high 1]"
        line "  earliest [lindex $late_low 1]"
        if {[dict exists $limit insertion]} {
            set target [dict get $limit insertion]
            set verdict [expr {$insertion <= $target ? "PASS" : "FAIL"}]
            line [format "%s %s insertion %.3f ns, target %.1f ns" $verdict $clock $insertion $target]
            if {$verdict eq "FAIL"} { incr misses }
        }
        set target [dict get $limit skew]
        set verdict [expr {$skew <= $target ? "PASS" : "FAIL"}]
        line [format "%s %s skew %.3f ns, target %.1f ns" $verdict $clock $skew $target]
        if {$verdict eq "FAIL"} { incr misses }
    }

    # fe_clk at the flops that take fe_data from the pins
    set capture {}
    foreach bit {0 1 2 3} {
        foreach end [find_timing_paths -from [get_ports "fe_data\[$bit\]"] -path_delay max \
                         -group_path_count 1000 -endpoint_path_count 1] {
            lappend capture [get_full_name [[$end pin] instance]]
        }
    }
    set capture_pins {}
    foreach inst [lsort -unique $capture] {
        if {![string match u_fe_capture.* $inst]} {
            line "FAIL fe_clk: fe_data reaches $inst outside u_fe_capture"
            incr misses
            continue
        }
        set clock_pins [get_pins -quiet -of_objects [get_cells $inst] -filter "is_register_clock"]
        if {[llength $clock_pins] != 1} {
            fail "clock_tree: $inst has [llength $clock_pins] register clock pins"
        }
        lappend capture_pins [lindex $clock_pins 0]
    }
    if {[llength $capture_pins] != 8} {
        line "FAIL fe_clk: [llength $capture_pins] capture flops take fe_data, not 8"
        incr misses
    }
    foreach pin $capture_pins {
        set insertion [sink_latency $pin fe_clk max]
        set verdict [expr {$insertion <= $capture_insertion ? "PASS" : "FAIL"}]
        line [format "%s fe_clk insertion %.3f ns at %s, target %.1f ns" $verdict $insertion [get_full_name $pin] $capture_insertion]
        if {$verdict eq "FAIL"} { incr misses }
    }
    close $report
    if {$misses > 0} {
        puts "FAIL clock_tree: $misses misses at $corner"
        exit 1
    }
    puts "PASS clock_tree: every target met at $corner"
    exit 0
} message]} {
    puts "FAIL clock_tree: $message"
    exit 2
}
