# Measures each fe_data lane at its two capture flops for the capture table, at one corner

# A Tcl error is a failure to run, never a row
set script [file dirname [info script]]
if {[catch {
    source [file join $script timing_session.tcl]

    set table [open $::env(OUT)/capture.tsv w]
    puts $table "# corner $corner, $parasitics, [file tail $::env(DEF)]"
    puts $table [join {lane edge flop data_late_ns data_early_ns insertion_late_ns insertion_early_ns setup_slack_ns hold_slack_ns \
                           window_before_ns window_after_ns} \t]

    # Uncertainty of fe_clk in the constraints, which the slacks are rebuilt with
    set uncertainty {max 0.37e-9 min 0.05e-9}
    set clock [get_clocks fe_clk]
    set period [$clock period]
    set waveform [$clock waveform]

    # Edge of fe_clk that launches an input path, and its time in the first period
    proc launch_edge {path} {
        set tag [[$path start_path] tag]
        if {![regexp {^(?:\d+ )?\S+ [\^v](?:max|min) (\S+) ([\^v]) } $tag -> name edge] || $name ne "fe_clk"} {
            fail "capture_table: unparsed launch of [get_full_name [$path pin]]: $tag"
        }
        return [lindex $::waveform [expr {$edge eq "^" ? 0 : 1}]]
    }

    # Capture edge of a check: for setup the first one after the launch, for hold the one a period before that.
    # Its distance from the data at the pin is the window that the check holds the pin to.
    proc capture_time {end launch min_max} {
        set time [[$end target_clk_edge] time]
        while {$time <= $launch + 1e-13} {
            set time [expr {$time + $::period}]
        }
        if {$min_max eq "min"} {
            set time [expr {$time - $::period}]
        }
        return $time
    }

    # The slack must follow from that edge, the clock's latency, the flop's setup or hold time and the uncertainty,
    # so that no exception or other clock stands between the table and the window
    proc rebuilt_slack {end capture min_max} {
        set unknown [dict get $::uncertainty $min_max]
        if {$min_max eq "max"} {
            return [expr {$capture + [$end target_clk_delay] - $unknown - [$end margin] - [$end data_arrival_time]}]
        }
        return [expr {[$end data_arrival_time] - $capture - [$end target_clk_delay] - $unknown - [$end margin]}]
    }

    foreach bit {0 1 2 3} {
        set port [get_ports "fe_data\[$bit\]"]
        set flops {}
        foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            lappend flops [get_full_name [[$end pin] instance]]
        }
        set flops [lsort -unique $flops]
        if {[llength $flops] != 2} {
            fail "capture_table: fe_data\[$bit\] reaches [llength $flops] flops ($flops), not 2"
        }

        foreach flop $flops {
            if {![string match u_fe_capture.* $flop]} {
                fail "capture_table: fe_data\[$bit\] reaches $flop outside u_fe_capture"
            }
            set clock_pin [get_pins -of_objects [get_cells $flop] -filter "is_register_clock"]
            set data_pin [get_pins $flop/D]
            if {[llength $clock_pin] != 1} {
                fail "capture_table: $flop has [llength $clock_pin] register clock pins"
            }

            # Each query frees the paths of the one before, so every value is read at once
            set setup [find_timing_paths -from $port -to $data_pin -path_delay max]
            if {[llength $setup] != 1} {
                fail "capture_table: no setup check from fe_data\[$bit\] to $flop"
            }
            set capture [$setup target_clk_edge]
            if {[get_name [$capture clock]] ne "fe_clk"} {
                fail "capture_table: $flop is captured by [get_name [$capture clock]]"
            }
            if {abs([$capture time] - [lindex $waveform 0]) < 1e-12} {
                set edge rise
            } elseif {abs([$capture time] - [lindex $waveform 1]) < 1e-12} {
                set edge fall
            } else {
                fail "capture_table: $flop is captured at [$capture time] s, on no edge of fe_clk"
            }
            set path [$setup path]
            set data_late [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
            set setup_slack [expr {[$setup slack] * 1e9}]
            set capture_setup [capture_time $setup [launch_edge $path] max]
            set window_before [expr {($capture_setup - [[$path start_path] arrival]) * 1e9}]
            if {abs([rebuilt_slack $setup $capture_setup max] - [$setup slack]) > 1e-12} {
                fail "capture_table: setup slack at $flop is [format %.4f $setup_slack] ns, not what the window gives"
            }

            set hold [find_timing_paths -from $port -to $data_pin -path_delay min]
            if {[llength $hold] != 1} {
                fail "capture_table: no hold check from fe_data\[$bit\] to $flop"
            }
            set path [$hold path]
            set data_early [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
            set hold_slack [expr {[$hold slack] * 1e9}]
            set capture_hold [capture_time $hold [launch_edge $path] min]
            set window_after [expr {([[$path start_path] arrival] - $capture_hold) * 1e9}]
            if {abs([rebuilt_slack $hold $capture_hold min] - [$hold slack]) > 1e-12} {
                fail "capture_table: hold slack at $flop is [format %.4f $hold_slack] ns, not what the window gives"
            }

            # Delay from the pin to D excludes the input delay and the launching edge
            set values [list $data_late $data_early [sink_latency $clock_pin fe_clk max] \
                            [sink_latency $clock_pin fe_clk min] $setup_slack $hold_slack $window_before $window_after]
            puts $table [join [concat $bit $edge [list $flop] [lmap value $values {format %.4f $value}]] \t]
        }
    }
    close $table
    puts "capture_table: [file join $::env(OUT) capture.tsv] written at $corner"
    exit 0
} message]} {
    puts "FAIL capture_table: $message"
    exit 2
}
