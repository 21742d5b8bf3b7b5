# Global-route guides of every signal and clock net, one box a line: net, layer, box in um

read_db $::env(DB)

# On a placed database, the flow's global route first: the flow's layers and no held-back tracks, with
# congestion allowed so that the overflow is reported rather than stopping the route
if {[info exists ::env(ROUTE)]} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    foreach layer {met1 met2 met3 met4} {
        set_global_routing_layer_adjustment $layer 0.0
    }
    global_route -allow_congestion -congestion_iterations 30 -verbose \
        -congestion_report_file [file join [file dirname $::env(GUIDES)] congestion.rpt]
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open $::env(GUIDES) w]
set nets 0
set boxes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set guides [$net getGuides]
    if {[llength $guides] > 0} {
        incr nets
    }
    foreach guide $guides {
        set box [$guide getBox]
        puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] [[$guide getLayer] getName] \
            [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
            [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
        incr boxes
    }
}
close $out
if {$nets == 0} {
    puts "route_guides: no guides in $::env(DB)"
    exit 1
}
puts "route_guides: $nets nets, $boxes boxes"
