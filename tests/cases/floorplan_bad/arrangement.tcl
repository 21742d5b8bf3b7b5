# Arrangement of the deliberately wrong floorplan: the bad DEF turns lane 2's first bank and moves
# lane 0's first bank away from the places given here, and the ping-pong's second half leaves no
# channel for its write port
outline 3600.00 2300.00

set lane {^\\?gen_lane\\?\[%d\\?\][./]u_lane[./]u_bank%d[./]u_sram$}
macro [format $lane 2 0] wide MX 25.0 1823.13
macro [format $lane 2 1] wide MX 768.1 1823.13
macro {^\\?u_chunk0[./]u_sram$} narrow R0 2459.62 1821.47
macro {^\\?u_chunk1[./]u_sram$} narrow R0 3029.4 1821.47
macro [format $lane 1 0] wide MX 25.0 1257.33
macro [format $lane 1 1] wide MX 768.1 1257.33
macro {^\\?u_ks0[./]u_sram$} narrow R0 2489.62 1255.67
macro {^\\?u_ks1[./]u_sram$} narrow MX 3029.4 1255.67
macro {^\\?u_spec0[./]u_sram$} wide R0 25.0 499.12
macro {^\\?u_spec1[./]u_sram$} wide R0 768.1 499.12
macro [format $lane 0 0] wide R0 25.0 91.23
macro [format $lane 0 1] wide R0 768.1 91.23
macro {^\\?u_pp0[./]u_sram$} byte R0 2538.58 88.91
macro {^\\?u_pp1[./]u_sram$} byte R0 3053.88 9.12

pin_span west_north 1900.0 2290.0
pin_span west_middle 600.0 1200.0
pin_span west_south 100.0 500.0
pin_span east_north 1900.0 2290.0
pin_span east_south 600.0 1200.0
pin_centre north 1800.0
pin_centre south 1800.0
