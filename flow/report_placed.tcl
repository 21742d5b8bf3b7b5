# Placed design: slow-corner timing by path group, area, utilization and placement check

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC_FILE)
source $::env(PARASITICS)
estimate_parasitics -placement

set dir $::env(REPORT_DIR)
set summary [open $dir/summary.txt w]

# Setup slack by clock, and of recovery checks, at the slow corner on estimated wires
puts $summary [format "%-14s %10s %12s %8s %8s" group wns_ns tns_ns failing ends]
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
    set worst ""
    set total 0.0
    set failing 0
    set ends 0
    foreach path [find_timing_paths -path_group $group -path_delay max \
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
puts $summary [format "%-14s %10.3f %12.3f" all [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary ""

# Cells and area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set taps 0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    switch -glob -- [$master getType] {
        BLOCK {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        }
        CORE_WELLTAP {
            incr taps
        }
        CORE {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts $summary [format "die            %.2f x %.2f um" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
puts $summary [format "core           %.2f x %.2f um, %.0f um2" [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}] $core_area]
puts $summary [format "macros         %d, %.0f um2" $macros $macro_area]
puts $summary [format "cells          %d, %.0f um2 (taps apart: %d)" $cells $cell_area $taps]
puts $summary [format "utilization    %.1f %% of the core less macros" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $dir/setup_paths.txt

# Worst paths of each clock, one for each endpoint
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_group $name -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} > $dir/setup_$name.txt
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt
report_design_area > $dir/area.txt
check_placement -verbose > $dir/check_placement.txt
