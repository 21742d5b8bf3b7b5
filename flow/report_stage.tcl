# Stage database after the clock tree: timing by clock at one corner, clock arrivals, area

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
source $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Wires: estimated from placement or from the global route, or the flow's extraction of the routed
# design (SPEF, from the extraction rules of the slow corner)
switch -- $::env(WIRES) {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extracted { read_spef $::env(SPEF) }
    default { error "report_stage: unknown WIRES $::env(WIRES)" }
}

set dir $::env(REPORT_DIR)
set corner $::env(CORNER)
set check [expr {$corner eq "fast" ? "min" : "max"}]
set summary [open $dir/summary.txt w]
puts $summary "$::env(STAGE), $corner corner, wires $::env(WIRES), propagated clocks"

# Slack by clock: setup at the slow corner, hold at the fast one
puts $summary [format "%-14s %10s %12s %8s %8s" [expr {$check eq "max" ? "setup" : "hold"}] wns_ns tns_ns failing ends]
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
    set worst ""
    set total 0.0
    set failing 0
    set ends 0
    foreach path [find_timing_paths -path_group $group -path_delay $check \
                      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        incr ends
    }
    if {$ends > 0} {
        puts $summary [format "%-14s %10.3f %12.3f %8d %8d" $group $worst $total $failing $ends]
    }
}
puts $summary ""

# Late clock arrival at the rising-edge registers of each clock, and its spread
puts $summary [format "%-10s %6s %10s %10s %8s" clock sinks first_ns last_ns skew_ns]
foreach clock [all_clocks] {
    set first ""
    set last ""
    set count 0
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || abs($value) > 1e3} {
            continue
        }
        incr count
        if {$first eq "" || $value < [lindex $first 0]} {
            set first [list $value [get_full_name $pin]]
        }
        if {$last eq "" || $value > [lindex $last 0]} {
            set last [list $value [get_full_name $pin]]
        }
    }
    if {$count > 0} {
        puts $summary [format "%-10s %6d %10.3f %10.3f %8.3f" [get_name $clock] $count [lindex $first 0] \
                           [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
        puts $summary "           first [lindex $first 1], last [lindex $last 1]"
    }
}
puts $summary ""

# Cells and area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tree 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {[regexp {^(core_clk_tree|core_clk_delay|scan_clk_tree|clkbuf_|clkload)} [$inst getName]]} {
            incr tree
        }
    }
}
puts $summary [format "cells          %d, %.0f um2, %d of them in the clock trees" $cells $cell_area $tree]
close $summary

report_checks -path_delay $check -group_path_count 5 -fields {slew capacitance fanout} > $dir/paths.txt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_group $name -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} > $dir/paths_$name.txt
}
report_clock_latency > $dir/clock_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt
