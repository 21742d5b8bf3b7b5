# Edge tiers: lane banks and spectrum in a tier along each long edge, the ping-pong, keystream and
# code chunks in stacks across the middle band

outline 2819.80 1879.52

# Lane 1 and lane 2 banks along the north edge, read ports (port 1) facing the middle band.
# Their write ports face a channel at the die edge, which also holds the write registers.
set edge_channel 40.0
set tier_gap [expr {($width - 4 * [w wide]) / 5.0}]
set north [expr {$height - $edge_channel - [h wide]}]
set lane {^\\?gen_lane\\?\[%d\\?\][./]u_lane[./]u_bank%d[./]u_sram$}
foreach {slot lane_index bank} {0 1 0  1 1 1  2 2 0  3 2 1} {
    macro [format $lane $lane_index $bank] wide MX [expr {$tier_gap + $slot * ([w wide] + $tier_gap)}] $north
}

# Lane 0 banks along the south edge, read ports up. The spectrum is turned over: port 0, which
# lane 0 writes and reads, faces the middle band, and port 1, read by lanes 1 and 2, the south channel.
macro [format $lane 0 0] wide R0 $tier_gap $edge_channel
macro [format $lane 0 1] wide R0 [expr {2 * $tier_gap + [w wide]}] $edge_channel
macro {^\\?u_spec0[./]u_sram$} wide MX [expr {3 * $tier_gap + 2 * [w wide]}] $edge_channel
macro {^\\?u_spec1[./]u_sram$} wide MX [expr {4 * $tier_gap + 3 * [w wide]}] $edge_channel

# Middle band: three stacks side by side in its centre. The ping-pong halves face each other with
# their read ports (port 1); the keystream and chunk pairs put their unused port-1 faces together,
# 16.5 um apart for the tie-offs (a whole number of the 6.9 um pitch of the tops with the
# macro), and their ports outward.
set band_bottom [expr {$edge_channel + [h wide]}]
set band_top $north
set stack_gap 40.0
set stacks [expr {[w byte] + 2 * [w narrow] + 2 * $stack_gap}]
set left [expr {($width - $stacks) / 2.0}]
set byte_channel [expr {($band_top - $band_bottom - 2 * [h byte]) / 3.0}]
macro {^\\?u_pp0[./]u_sram$} byte R0 $left [expr {$band_bottom + $byte_channel}]
macro {^\\?u_pp1[./]u_sram$} byte MX $left [expr {$band_top - $byte_channel - [h byte]}]
set tie_gap 16.5
set narrow_bottom [expr {($band_bottom + $band_top - 2 * [h narrow] - $tie_gap) / 2.0}]
set x [expr {$left + [w byte] + $stack_gap}]
macro {^\\?u_ks0[./]u_sram$} narrow R0 $x $narrow_bottom
macro {^\\?u_ks1[./]u_sram$} narrow MX $x [expr {$narrow_bottom + [h narrow] + $tie_gap}]
set x [expr {$x + [w narrow] + $stack_gap}]
macro {^\\?u_chunk0[./]u_sram$} narrow R0 $x $narrow_bottom
macro {^\\?u_chunk1[./]u_sram$} narrow MX $x [expr {$narrow_bottom + [h narrow] + $tie_gap}]

# Pins: the side groups over the middle band, the centre groups on the gap in the middle of each tier
set third [expr {($band_top - $band_bottom) / 3.0}]
pin_span west_north [expr {$band_top - 1.6 * $third}] $band_top
pin_span west_middle [expr {$band_bottom + 0.6 * $third}] [expr {$band_top - 1.6 * $third}]
pin_span west_south $band_bottom [expr {$band_bottom + 0.6 * $third}]
pin_span east_north [expr {$band_top - 1.6 * $third}] $band_top
pin_span east_south $band_bottom [expr {$band_top - 1.6 * $third}]
pin_centre north [expr {$width / 2.0}]
pin_centre south [expr {$width / 2.0}]
