# Carnarvon-ACE acquisition engine, one flat level: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 164000                 # twice the planned 82,000 at LANES = 2

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # grid on met4 and met5

# Every SRAM counted as active for static IR
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_8x1024_8 = 8.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# Setup at ss 1.60 V 100 C, hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks: 3% setup uncertainty, 50 ps hold
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.775
uncertainty_ns = [0.05, 0.294]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 24.438
uncertainty_ns = [0.05, 0.37]  # 3% of the half period: data on both edges

[[timing.clock]]
name = ["trk_clk"]
modes = ["func"]
period_ns = 12.219
uncertainty_ns = [0.05, 0.367]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Front end, south: each lane valid 2.5 ns before to 2.5 ns after every
# fe_clk edge at the pins, so 9.719 ns after the previous edge at the latest
[[timing.port]]
name = ["fe_data*"]
modes = ["func"]
input_ns = [2.5, 9.719]
both_edges = true
against = "pin"

# Result port and snapshot time tag, west
[[timing.port]]
name = ["res_*", "tag_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Register port, east
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Tracking feedthrough, west in and east out
[[timing.port]]
name = ["trk_in*", "trk_out*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

# Neighbours' drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput: one hypothesis in a lane
[[goal]]
figure = "bench_hypothesis_cycles"
max = 12000

# Outline, fixed at RTL freeze: a 3:2 core in which the cells of the frozen design
# (1.021 mm2) fill 55% of the area left by the 14 SRAMs (3.446 mm2), that is about
# 2,820 x 1,880 um, plus the die's edge margins of about 10 um
[[goal]]
figure = "die_area_um2"
max = 5410000
