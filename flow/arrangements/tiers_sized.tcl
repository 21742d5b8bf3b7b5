# The three tiers of tiers.tcl with the south channel, the upper band and the ping-pong's lower channel
# given by the file that sources this one (edge_channel, upper_band, pingpong_below), as the channel plan
# derives them, rather than by shares of the free height. The upper channel takes what is left.

set tie_edge 8.0

# North row: port 0 faces the band below, port 1 only needs its tie-offs at the edge. A logic column
# between the keystream and chunk pairs takes the north pins.
set pair_gap 25.0
set north [expr {$height - $tie_edge - [h narrow]}]
macro {^\\?u_ks0[./]u_sram$} narrow R0 20.0 $north
macro {^\\?u_ks1[./]u_sram$} narrow R0 [expr {20.0 + [w narrow] + $pair_gap}] $north
macro {^\\?u_chunk0[./]u_sram$} narrow R0 [expr {$width - 20.0 - 2 * [w narrow] - $pair_gap}] $north
macro {^\\?u_chunk1[./]u_sram$} narrow R0 [expr {$width - 20.0 - [w narrow]}] $north

# Wide tiers: four macros each, read ports facing the middle band, gaps alike
set tier_gap [expr {($width - 4 * [w wide]) / 5.0}]
set upper [expr {$north - $upper_band - [h wide]}]
set lane {^\\?gen_lane\\?\[%d\\?\][./]u_lane[./]u_bank%d[./]u_sram$}
foreach {slot lane_index bank} {0 1 0  1 1 1  2 2 0  3 2 1} {
    macro [format $lane $lane_index $bank] wide MX [expr {$tier_gap + $slot * ([w wide] + $tier_gap)}] $upper
}
macro [format $lane 0 0] wide R0 $tier_gap $edge_channel
macro [format $lane 0 1] wide R0 [expr {2 * $tier_gap + [w wide]}] $edge_channel
macro {^\\?u_spec0[./]u_sram$} wide MX [expr {3 * $tier_gap + 2 * [w wide]}] $edge_channel
macro {^\\?u_spec1[./]u_sram$} wide MX [expr {4 * $tier_gap + 3 * [w wide]}] $edge_channel

# Ping-pong halves side by side in the middle band, west of the centre above lane 0's banks
set band_bottom [expr {$edge_channel + [h wide]}]
set band_top $upper
set byte_bottom [expr {$band_bottom + $pingpong_below}]
set byte_gap 40.0
set byte_left [expr {$width / 2.0 - 2 * [w byte] - $byte_gap}]
macro {^\\?u_pp0[./]u_sram$} byte R0 $byte_left $byte_bottom
macro {^\\?u_pp1[./]u_sram$} byte R0 [expr {$byte_left + [w byte] + $byte_gap}] $byte_bottom

# Pins: the feedthrough on both sides of the upper band, so that its 144 wires cross there; the
# result port, time tag and register port over the middle band. With the feedthrough pins in the
# middle band too, 1,340 nets crossed into its west end beside lane 0 and lane 1 banks (r32).
set upper_bottom [expr {$upper + [h wide]}]
pin_span west_north $upper_bottom $north
pin_span east_north $upper_bottom $north
set span [expr {$band_top - $band_bottom}]
pin_span west_middle [expr {$band_bottom + 0.4 * $span}] $band_top
pin_span west_south $band_bottom [expr {$band_bottom + 0.4 * $span}]
pin_span east_south $band_bottom $band_top
pin_centre north [expr {$width / 2.0}]
pin_centre south [expr {$width / 2.0}]
