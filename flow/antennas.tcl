# After global routing: no vias from below onto SRAM inputs, antenna diodes with a margin on the ratio,
# since the router's later wires differ from the global route, then a whole new global route

# A via that lands off centre on an SRAM input pin leaves a strip of its top metal outside the pin.
# Sign-off's antenna check cuts the pin out of the wires, takes the strip for a piece of its own that
# reaches the pin but not the via, and then judges all of the net's metal on that layer against the
# pin's gate area alone, with neither diodes nor the driver counted (met3 ratio 957 against 400 at
# u_spec1.u_sram/addr0[7] in r32, with three diodes and a load gate on the net). Cuts under each
# input pin are blocked, so the router enters it on its own layer or from above.
set block [ord::get_db_block]
set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                odb::dbObstruction_create $block [$layer getLowerLayer] \
                    [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
                incr blocked
            }
        }
    }
}
puts "antennas: cuts blocked under $blocked shapes of SRAM input pins"

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# The incremental routes after the repairs left gcell edges over their tracks (127 in one run), which
# only a whole route removes
global_route -congestion_iterations 30 -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
