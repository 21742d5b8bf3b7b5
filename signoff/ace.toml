# Sign-off of ace as built by the flow
include = "signoff/ace.limits.toml"
design = "design.json"
patience = 10

# The flow's build folder; another run's folder with -D build=NAME
[vars]
build = "ace"

[files]
synth = "build/$build/synth.v"
def = "build/$build/final.def"
gds = "build/$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Tester budgets while shifting
# Every register runs on scan_clk in this mode, so every data pin gets the scan pins' 40% of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*", "fe_data*", "tag_*", "res_*", "reg_*", "trk_in*", "trk_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# SRAMs
# The flow adds ANTENNAGATEAREA to every input pin in a run-time copy of each LEF, because the kit's LEFs state none.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/$build/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/$build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/$build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAMs' Liberty asks 0.04 ns on address and mask pins, which no cell meets; the SDC holds every net to 0.5 ns, the SRAMs' own limit on their other inputs"

# Capture flops
[[timing.offset]]
name = ["u_fe_capture.i_capture*", "u_fe_capture.q_capture*"]
reason = "fe_data is timed against the fe_clk pin, not the mean arrival: the eight capture flops take fe_clk through their own buffer and inverter beside the pins, so that their insertion stays far under 2.0 ns and the four lanes match, while the FIFO write side has a deeper tree of its own"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches that the chain stitching puts where a chain passes to another clock or edge"

# A core reset while fe_clk is stopped, which the top-level testbench does not run
[[extra_bench]]
top = "ace_clock_stop_tb"
files = ["tests/benches/ace_clock_stop_tb.sv"]
plusargs = ["+seed=1"]

# A register-port reset that reaches the core side in the access cycle of a read
[[extra_bench]]
top = "ace_reg_reset_tb"
files = ["tests/benches/ace_reg_reset_tb.sv"]
plusargs = ["+seed=1"]

# A register-port reset in the first cycles of a transfer, after which the host sets up another transfer
[[extra_bench]]
top = "ace_reg_cmd_reset_tb"
files = ["tests/benches/ace_reg_cmd_reset_tb.sv"]
plusargs = ["+seed=1"]

# Exact result words of a block with its signal at lag 0, whose bins run in lanes 1 and 2
[[extra_bench]]
top = "ace_lag_zero_tb"
files = ["tests/benches/ace_lag_zero_tb.sv"]
plusargs = ["+seed=1"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset reaches the logic that it clears through a two-flop synchronizer on that logic's clock: core_clk logic takes all three, and the sample register fe_rst_n, as levels on both edges, while the fe_clk and reg_clk sides take core_rst_n and reg_rst_n as clears that assert at once and release on their own clock"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "fe_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode takes each reset from its pin past the synchronizer, and the tester holds the resets high while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.wr_gray", "u_sample_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entry*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_handshake.req_held", "u_regs.u_handshake.ack_core"]
reason = "request and acknowledge levels of the four-phase handshake"

# In shift every register runs on scan_clk, so these are no crossings there.
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_handshake.held_*", "u_regs.u_handshake.read_hold"]
modes = ["func"]
reason = "the command, held on reg_clk from the edge at which the request flop rises until three reg_clk edges after reg_req falls, and the read data, held until the next read; each is captured behind a clock gate that the synchronized request or acknowledge enables"

# The check takes a named scalar pin as asynchronous, so reg_we can't be qualified like reg_addr. It is timed
# against reg_clk, and its reg_clk load (the read data gate) is no crossing.
[[crossing]]
scheme = "other"
from = ["reg_we"]
modes = ["func"]
reason = "held by the host from before reg_req rises until reg_ack, and captured in core_clk behind the gate that the synchronized request enables, like reg_addr"

# IR drop, fed at the met5 strap ends on the die edges
[power]
# Supply feed points, generated by scripts/supply_points.py from final.def; make supply-points writes them again
sources.VDD = [["met5", 0.8, 38.08], ["met5", 3079.82, 38.08], ["met5", 0.8, 65.28], ["met5", 3079.82, 65.28], ["met5", 0.8, 92.48], ["met5", 3079.82, 92.48], ["met5", 0.8, 119.68], ["met5", 3079.82, 119.68], ["met5", 0.8, 146.88], ["met5", 3079.82, 146.88], ["met5", 0.8, 174.08], ["met5", 3079.82, 174.08], ["met5", 0.8, 201.28], ["met5", 3079.82, 201.28], ["met5", 0.8, 228.48], ["met5", 3079.82, 228.48], ["met5", 0.8, 255.68], ["met5", 3079.82, 255.68], ["met5", 0.8, 282.88], ["met5", 3079.82, 282.88], ["met5", 0.8, 310.08], ["met5", 3079.82, 310.08], ["met5", 0.8, 337.28], ["met5", 3079.82, 337.28], ["met5", 0.8, 364.48], ["met5", 3079.82, 364.48], ["met5", 0.8, 391.68], ["met5", 3079.82, 391.68], ["met5", 0.8, 418.88], ["met5", 3079.82, 418.88], ["met5", 0.8, 446.08], ["met5", 3079.82, 446.08], ["met5", 0.8, 473.28], ["met5", 3079.82, 473.28], ["met5", 0.8, 500.48], ["met5", 3079.82, 500.48], ["met5", 0.8, 527.68], ["met5", 3079.82, 527.68], ["met5", 0.8, 554.88], ["met5", 3079.82, 554.88], ["met5", 0.8, 582.08], ["met5", 3079.82, 582.08], ["met5", 0.8, 609.28], ["met5", 3079.82, 609.28], ["met5", 0.8, 636.48], ["met5", 3079.82, 636.48], ["met5", 0.8, 663.68], ["met5", 3079.82, 663.68], ["met5", 0.8, 690.88], ["met5", 3079.82, 690.88], ["met5", 0.8, 718.08], ["met5", 3079.82, 718.08], ["met5", 0.8, 745.28], ["met5", 3079.82, 745.28], ["met5", 0.8, 772.48], ["met5", 3079.82, 772.48], ["met5", 0.8, 799.68], ["met5", 3079.82, 799.68], ["met5", 0.8, 826.88], ["met5", 3079.82, 826.88], ["met5", 0.8, 854.08], ["met5", 3079.82, 854.08], ["met5", 0.8, 881.28], ["met5", 3079.82, 881.28], ["met5", 0.8, 908.48], ["met5", 3079.82, 908.48], ["met5", 0.8, 935.68], ["met5", 3079.82, 935.68], ["met5", 0.8, 962.88], ["met5", 3079.82, 962.88], ["met5", 0.8, 990.08], ["met5", 3079.82, 990.08], ["met5", 0.8, 1017.28], ["met5", 3079.82, 1017.28], ["met5", 0.8, 1044.48], ["met5", 3079.82, 1044.48], ["met5", 0.8, 1071.68], ["met5", 3079.82, 1071.68], ["met5", 0.8, 1098.88], ["met5", 3079.82, 1098.88], ["met5", 0.8, 1126.08], ["met5", 3079.82, 1126.08], ["met5", 0.8, 1153.28], ["met5", 3079.82, 1153.28], ["met5", 0.8, 1180.48], ["met5", 3079.82, 1180.48], ["met5", 0.8, 1207.68], ["met5", 3079.82, 1207.68], ["met5", 0.8, 1234.88], ["met5", 3079.82, 1234.88], ["met5", 0.8, 1262.08], ["met5", 3079.82, 1262.08], ["met5", 0.8, 1289.28], ["met5", 3079.82, 1289.28], ["met5", 0.8, 1316.48], ["met5", 3079.82, 1316.48], ["met5", 0.8, 1343.68], ["met5", 3079.82, 1343.68], ["met5", 0.8, 1370.88], ["met5", 3079.82, 1370.88], ["met5", 0.8, 1398.08], ["met5", 3079.82, 1398.08], ["met5", 0.8, 1425.28], ["met5", 3079.82, 1425.28], ["met5", 0.8, 1452.48], ["met5", 3079.82, 1452.48], ["met5", 0.8, 1479.68], ["met5", 3079.82, 1479.68], ["met5", 0.8, 1506.88], ["met5", 3079.82, 1506.88], ["met5", 0.8, 1534.08], ["met5", 3079.82, 1534.08], ["met5", 0.8, 1561.28], ["met5", 3079.82, 1561.28], ["met5", 0.8, 1588.48], ["met5", 3079.82, 1588.48], ["met5", 0.8, 1615.68], ["met5", 3079.82, 1615.68], ["met5", 0.8, 1642.88], ["met5", 3079.82, 1642.88], ["met5", 0.8, 1670.08], ["met5", 3079.82, 1670.08], ["met5", 0.8, 1697.28], ["met5", 3079.82, 1697.28], ["met5", 0.8, 1724.48], ["met5", 3079.82, 1724.48], ["met5", 0.8, 1751.68], ["met5", 3079.82, 1751.68], ["met5", 0.8, 1778.88], ["met5", 3079.82, 1778.88], ["met5", 0.8, 1806.08], ["met5", 3079.82, 1806.08], ["met5", 0.8, 1833.28], ["met5", 3079.82, 1833.28], ["met5", 0.8, 1860.48], ["met5", 3079.82, 1860.48], ["met5", 0.8, 1887.68], ["met5", 3079.82, 1887.68], ["met5", 0.8, 1914.88], ["met5", 3079.82, 1914.88], ["met5", 0.8, 1942.08], ["met5", 3079.82, 1942.08], ["met5", 0.8, 1969.28], ["met5", 3079.82, 1969.28], ["met5", 0.8, 1996.48], ["met5", 3079.82, 1996.48], ["met5", 0.8, 2023.68], ["met5", 3079.82, 2023.68], ["met5", 0.8, 2050.88], ["met5", 3079.82, 2050.88]]
sources.VSS = [["met5", 0.8, 24.48], ["met5", 3079.82, 24.48], ["met5", 0.8, 51.68], ["met5", 3079.82, 51.68], ["met5", 0.8, 78.88], ["met5", 3079.82, 78.88], ["met5", 0.8, 106.08], ["met5", 3079.82, 106.08], ["met5", 0.8, 133.28], ["met5", 3079.82, 133.28], ["met5", 0.8, 160.48], ["met5", 3079.82, 160.48], ["met5", 0.8, 187.68], ["met5", 3079.82, 187.68], ["met5", 0.8, 214.88], ["met5", 3079.82, 214.88], ["met5", 0.8, 242.08], ["met5", 3079.82, 242.08], ["met5", 0.8, 269.28], ["met5", 3079.82, 269.28], ["met5", 0.8, 296.48], ["met5", 3079.82, 296.48], ["met5", 0.8, 323.68], ["met5", 3079.82, 323.68], ["met5", 0.8, 350.88], ["met5", 3079.82, 350.88], ["met5", 0.8, 378.08], ["met5", 3079.82, 378.08], ["met5", 0.8, 405.28], ["met5", 3079.82, 405.28], ["met5", 0.8, 432.48], ["met5", 3079.82, 432.48], ["met5", 0.8, 459.68], ["met5", 3079.82, 459.68], ["met5", 0.8, 486.88], ["met5", 3079.82, 486.88], ["met5", 0.8, 514.08], ["met5", 3079.82, 514.08], ["met5", 0.8, 541.28], ["met5", 3079.82, 541.28], ["met5", 0.8, 568.48], ["met5", 3079.82, 568.48], ["met5", 0.8, 595.68], ["met5", 3079.82, 595.68], ["met5", 0.8, 622.88], ["met5", 3079.82, 622.88], ["met5", 0.8, 650.08], ["met5", 3079.82, 650.08], ["met5", 0.8, 677.28], ["met5", 3079.82, 677.28], ["met5", 0.8, 704.48], ["met5", 3079.82, 704.48], ["met5", 0.8, 731.68], ["met5", 3079.82, 731.68], ["met5", 0.8, 758.88], ["met5", 3079.82, 758.88], ["met5", 0.8, 786.08], ["met5", 3079.82, 786.08], ["met5", 0.8, 813.28], ["met5", 3079.82, 813.28], ["met5", 0.8, 840.48], ["met5", 3079.82, 840.48], ["met5", 0.8, 867.68], ["met5", 3079.82, 867.68], ["met5", 0.8, 894.88], ["met5", 3079.82, 894.88], ["met5", 0.8, 922.08], ["met5", 3079.82, 922.08], ["met5", 0.8, 949.28], ["met5", 3079.82, 949.28], ["met5", 0.8, 976.48], ["met5", 3079.82, 976.48], ["met5", 0.8, 1003.68], ["met5", 3079.82, 1003.68], ["met5", 0.8, 1030.88], ["met5", 3079.82, 1030.88], ["met5", 0.8, 1058.08], ["met5", 3079.82, 1058.08], ["met5", 0.8, 1085.28], ["met5", 3079.82, 1085.28], ["met5", 0.8, 1112.48], ["met5", 3079.82, 1112.48], ["met5", 0.8, 1139.68], ["met5", 3079.82, 1139.68], ["met5", 0.8, 1166.88], ["met5", 3079.82, 1166.88], ["met5", 0.8, 1194.08], ["met5", 3079.82, 1194.08], ["met5", 0.8, 1221.28], ["met5", 3079.82, 1221.28], ["met5", 0.8, 1248.48], ["met5", 3079.82, 1248.48], ["met5", 0.8, 1275.68], ["met5", 3079.82, 1275.68], ["met5", 0.8, 1302.88], ["met5", 3079.82, 1302.88], ["met5", 0.8, 1330.08], ["met5", 3079.82, 1330.08], ["met5", 0.8, 1357.28], ["met5", 3079.82, 1357.28], ["met5", 0.8, 1384.48], ["met5", 3079.82, 1384.48], ["met5", 0.8, 1411.68], ["met5", 3079.82, 1411.68], ["met5", 0.8, 1438.88], ["met5", 3079.82, 1438.88], ["met5", 0.8, 1466.08], ["met5", 3079.82, 1466.08], ["met5", 0.8, 1493.28], ["met5", 3079.82, 1493.28], ["met5", 0.8, 1520.48], ["met5", 3079.82, 1520.48], ["met5", 0.8, 1547.68], ["met5", 3079.82, 1547.68], ["met5", 0.8, 1574.88], ["met5", 3079.82, 1574.88], ["met5", 0.8, 1602.08], ["met5", 3079.82, 1602.08], ["met5", 0.8, 1629.28], ["met5", 3079.82, 1629.28], ["met5", 0.8, 1656.48], ["met5", 3079.82, 1656.48], ["met5", 0.8, 1683.68], ["met5", 3079.82, 1683.68], ["met5", 0.8, 1710.88], ["met5", 3079.82, 1710.88], ["met5", 0.8, 1738.08], ["met5", 3079.82, 1738.08], ["met5", 0.8, 1765.28], ["met5", 3079.82, 1765.28], ["met5", 0.8, 1792.48], ["met5", 3079.82, 1792.48], ["met5", 0.8, 1819.68], ["met5", 3079.82, 1819.68], ["met5", 0.8, 1846.88], ["met5", 3079.82, 1846.88], ["met5", 0.8, 1874.08], ["met5", 3079.82, 1874.08], ["met5", 0.8, 1901.28], ["met5", 3079.82, 1901.28], ["met5", 0.8, 1928.48], ["met5", 3079.82, 1928.48], ["met5", 0.8, 1955.68], ["met5", 3079.82, 1955.68], ["met5", 0.8, 1982.88], ["met5", 3079.82, 1982.88], ["met5", 0.8, 2010.08], ["met5", 3079.82, 2010.08], ["met5", 0.8, 2037.28], ["met5", 3079.82, 2037.28]]
# End of supply feed points
