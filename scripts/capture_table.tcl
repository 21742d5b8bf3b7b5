# Measures each fe_data lane at its two capture flops for the capture table, at one corner

# A Tcl error is a failure to run, never a row
set script [file dirname [info script]]
if {[catch {
    source [file join $script timing_session.tcl]

    set table [open $::env(OUT)/capture.tsv w]
    puts $table "# corner $corner, $parasitics, [file tail $::env(DEF)]"
    puts $table [join {lane edge flop data_late_ns data_early_ns insertion_late_ns insertion_early_ns setup_slack_ns hold_slack_ns} \t]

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
            set waveform [[get_clocks fe_clk] waveform]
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

            set hold [find_timing_paths -from $port -to $data_pin -path_delay min]
            if {[llength $hold] != 1} {
                fail "capture_table: no hold check from fe_data\[$bit\] to $flop"
            }
            set path [$hold path]
            set data_early [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
            set hold_slack [expr {[$hold slack] * 1e9}]

            # Delay from the pin to D excludes the input delay and the launching edge
            set values [list $data_late $data_early [sink_latency $clock_pin fe_clk max] \
                            [sink_latency $clock_pin fe_clk min] $setup_slack $hold_slack]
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
