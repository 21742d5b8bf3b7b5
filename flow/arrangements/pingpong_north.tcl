# The ping-pong pair in the north row between the keystream and chunk pairs, so that no macro stands in
# the middle band and no column stacks more than the north row and two wide tiers. Band heights and gap
# widths come from the file that sources this one (top_channel, upper_band, edge_channel, tier_gaps),
# as the channel plan derives them.

# North row: keystream and chunks as in the three tiers; the ping-pong's port 1 (lane 0's reads) faces
# north, so its tops stand a channel below the core edge, and port 0's side pins face the centre gap
set tie_edge 8.0
set pair_gap 25.0
set north [expr {$height - $tie_edge - [h narrow]}]
macro {^\\?u_ks0[./]u_sram$} narrow R0 20.0 $north
macro {^\\?u_ks1[./]u_sram$} narrow R0 [expr {20.0 + [w narrow] + $pair_gap}] $north
macro {^\\?u_chunk0[./]u_sram$} narrow R0 [expr {$width - 20.0 - 2 * [w narrow] - $pair_gap}] $north
macro {^\\?u_chunk1[./]u_sram$} narrow R0 [expr {$width - 20.0 - [w narrow]}] $north

set ks_right [expr {20.0 + 2 * [w narrow] + $pair_gap}]
set chunk_left [expr {$width - 20.0 - 2 * [w narrow] - $pair_gap}]
set side_gap [expr {($chunk_left - $ks_right - 2 * [w byte] - $centre_gap) / 2.0}]
set byte_bottom [expr {$height - $top_channel - [h byte]}]
macro {^\\?u_pp0[./]u_sram$} byte MY [expr {$ks_right + $side_gap}] $byte_bottom
macro {^\\?u_pp1[./]u_sram$} byte R0 [expr {$ks_right + $side_gap + [w byte] + $centre_gap}] $byte_bottom

# Wide tiers: gaps from west to east as the plan gives them, read ports facing the middle band
lassign $tier_gaps gap_west gap_1 gap_2 gap_3
set slots [list $gap_west \
    [expr {$gap_west + [w wide] + $gap_1}] \
    [expr {$gap_west + 2 * [w wide] + $gap_1 + $gap_2}] \
    [expr {$gap_west + 3 * [w wide] + $gap_1 + $gap_2 + $gap_3}]]
set upper [expr {$byte_bottom - $upper_band - [h wide]}]
set lane {^\\?gen_lane\\?\[%d\\?\][./]u_lane[./]u_bank%d[./]u_sram$}
foreach {slot lane_index bank} {0 1 0  1 1 1  2 2 0  3 2 1} {
    macro [format $lane $lane_index $bank] wide MX [lindex $slots $slot] $upper
}
macro [format $lane 0 0] wide R0 [lindex $slots 0] $edge_channel
macro [format $lane 0 1] wide R0 [lindex $slots 1] $edge_channel
macro {^\\?u_spec0[./]u_sram$} wide MX [lindex $slots 2] $edge_channel
macro {^\\?u_spec1[./]u_sram$} wide MX [lindex $slots 3] $edge_channel

# Pins: the feedthrough on both sides of the upper band, the result port, time tag and register port
# over the middle band, the north group in the ping-pong's centre gap
set band_bottom [expr {$edge_channel + [h wide]}]
set band_top $upper
set upper_bottom [expr {$upper + [h wide]}]
pin_span west_north $upper_bottom $north
pin_span east_north $upper_bottom $north
set span [expr {$band_top - $band_bottom}]
pin_span west_middle [expr {$band_bottom + 0.4 * $span}] $band_top
pin_span west_south $band_bottom [expr {$band_bottom + 0.4 * $span}]
pin_span east_south $band_bottom $band_top
pin_centre north [expr {$ks_right + $side_gap + [w byte] + $centre_gap / 2.0}]
pin_centre south [expr {$width / 2.0}]
