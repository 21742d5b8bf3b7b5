# Three tiers with the spectrum in the middle band: the keystream and code chunks along the north edge
# with their unused ports outward, lane 1 and lane 2 banks in a tier below them, lane 0 banks and the
# ping-pong along the south edge, and the spectrum pair in the middle band, port 0 down to lane 0 and
# port 1 up to lanes 1 and 2. The outline line comes from the file that sources this one.

# Height left after the macros, shared out between the south channel, the upper band and the middle band
set tie_edge 8.0
set free [expr {$height - $tie_edge - [h narrow] - 3 * [h wide]}]
set edge_channel [expr {0.12 * $free}]
set upper_band [expr {0.40 * $free}]

# North row: port 0 faces the band below, port 1 only needs its tie-offs at the edge. A logic column
# between the keystream and chunk pairs takes the north pins.
set pair_gap 25.0
set north [expr {$height - $tie_edge - [h narrow]}]
macro {^\\?u_ks0[./]u_sram$} narrow R0 20.0 $north
macro {^\\?u_ks1[./]u_sram$} narrow R0 [expr {20.0 + [w narrow] + $pair_gap}] $north
macro {^\\?u_chunk0[./]u_sram$} narrow R0 [expr {$width - 20.0 - 2 * [w narrow] - $pair_gap}] $north
macro {^\\?u_chunk1[./]u_sram$} narrow R0 [expr {$width - 20.0 - [w narrow]}] $north

# Upper tier: lane 1 and lane 2 banks, read ports facing the middle band, gaps alike
set tier_gap [expr {($width - 4 * [w wide]) / 5.0}]
set upper [expr {$north - $upper_band - [h wide]}]
set lane {^\\?gen_lane\\?\[%d\\?\][./]u_lane[./]u_bank%d[./]u_sram$}
foreach {slot lane_index bank} {0 1 0  1 1 1  2 2 0  3 2 1} {
    macro [format $lane $lane_index $bank] wide MX [expr {$tier_gap + $slot * ([w wide] + $tier_gap)}] $upper
}

# South tier: lane 0 banks at the ends, read ports up, and the ping-pong halves between them with
# port 0 on the south channel, where the capture flops write, and port 1 up to lane 0. The fe pins
# sit in the gap between the halves.
set south_gap [expr {($width - 2 * [w wide] - 2 * [w byte]) / 5.0}]
macro [format $lane 0 0] wide R0 $south_gap $edge_channel
macro {^\\?u_pp0[./]u_sram$} byte R0 [expr {2 * $south_gap + [w wide]}] $edge_channel
macro {^\\?u_pp1[./]u_sram$} byte R0 [expr {3 * $south_gap + [w wide] + [w byte]}] $edge_channel
macro [format $lane 0 1] wide R0 [expr {$width - $south_gap - [w wide]}] $edge_channel

# Spectrum pair centred in the middle band
set band_bottom [expr {$edge_channel + [h wide]}]
set band_top $upper
set spec_gap 40.0
set spec_bottom [expr {($band_bottom + $band_top - [h wide]) / 2.0}]
set spec_left [expr {$width / 2.0 - [w wide] - $spec_gap / 2.0}]
macro {^\\?u_spec0[./]u_sram$} wide R0 $spec_left $spec_bottom
macro {^\\?u_spec1[./]u_sram$} wide R0 [expr {$spec_left + [w wide] + $spec_gap}] $spec_bottom

# Pins over the middle band on both sides, the centre groups on the north column and the ping-pong gap
set span [expr {$band_top - $band_bottom}]
pin_span west_north [expr {$band_top - 0.55 * $span}] $band_top
pin_span west_middle [expr {$band_bottom + 0.2 * $span}] [expr {$band_top - 0.55 * $span}]
pin_span west_south $band_bottom [expr {$band_bottom + 0.2 * $span}]
pin_span east_north [expr {$band_top - 0.55 * $span}] $band_top
pin_span east_south $band_bottom [expr {$band_top - 0.55 * $span}]
pin_centre north [expr {$width / 2.0}]
pin_centre south [expr {$width / 2.0}]
