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

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop synchronizer on each clock of the logic that it clears"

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

# In shift these pins are timed against scan_clk like every other data pin.
[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "u_regs.u_handshake.read_hold"]
modes = ["func"]
reason = "held by the protocol and captured behind a clock gate that the synchronized request or acknowledge enables"

# The check takes a named scalar pin as asynchronous, so reg_we can't be qualified like reg_addr. It is timed
# against reg_clk, and its reg_clk load (the read data gate) is no crossing.
[[crossing]]
scheme = "other"
from = ["reg_we"]
modes = ["func"]
reason = "held by the host from before reg_req rises until reg_ack, and captured in core_clk behind the gate that the synchronized request enables, like reg_addr"

# Supply feed points: every met5 strap end on the west and east die edges, as the
# floorplan places the straps (27.2 um pitch, 88 a net at each edge)
[power]
sources.VDD = [["met5", 0.8, 38.08], ["met5", 3621.24, 38.08], ["met5", 0.8, 65.28], ["met5", 3621.24, 65.28], ["met5", 0.8, 92.48], ["met5", 3621.24, 92.48], ["met5", 0.8, 119.68], ["met5", 3621.24, 119.68], ["met5", 0.8, 146.88], ["met5", 3621.24, 146.88], ["met5", 0.8, 174.08], ["met5", 3621.24, 174.08], ["met5", 0.8, 201.28], ["met5", 3621.24, 201.28], ["met5", 0.8, 228.48], ["met5", 3621.24, 228.48], ["met5", 0.8, 255.68], ["met5", 3621.24, 255.68], ["met5", 0.8, 282.88], ["met5", 3621.24, 282.88], ["met5", 0.8, 310.08], ["met5", 3621.24, 310.08], ["met5", 0.8, 337.28], ["met5", 3621.24, 337.28], ["met5", 0.8, 364.48], ["met5", 3621.24, 364.48], ["met5", 0.8, 391.68], ["met5", 3621.24, 391.68], ["met5", 0.8, 418.88], ["met5", 3621.24, 418.88], ["met5", 0.8, 446.08], ["met5", 3621.24, 446.08], ["met5", 0.8, 473.28], ["met5", 3621.24, 473.28], ["met5", 0.8, 500.48], ["met5", 3621.24, 500.48], ["met5", 0.8, 527.68], ["met5", 3621.24, 527.68], ["met5", 0.8, 554.88], ["met5", 3621.24, 554.88], ["met5", 0.8, 582.08], ["met5", 3621.24, 582.08], ["met5", 0.8, 609.28], ["met5", 3621.24, 609.28], ["met5", 0.8, 636.48], ["met5", 3621.24, 636.48], ["met5", 0.8, 663.68], ["met5", 3621.24, 663.68], ["met5", 0.8, 690.88], ["met5", 3621.24, 690.88], ["met5", 0.8, 718.08], ["met5", 3621.24, 718.08], ["met5", 0.8, 745.28], ["met5", 3621.24, 745.28], ["met5", 0.8, 772.48], ["met5", 3621.24, 772.48], ["met5", 0.8, 799.68], ["met5", 3621.24, 799.68], ["met5", 0.8, 826.88], ["met5", 3621.24, 826.88], ["met5", 0.8, 854.08], ["met5", 3621.24, 854.08], ["met5", 0.8, 881.28], ["met5", 3621.24, 881.28], ["met5", 0.8, 908.48], ["met5", 3621.24, 908.48], ["met5", 0.8, 935.68], ["met5", 3621.24, 935.68], ["met5", 0.8, 962.88], ["met5", 3621.24, 962.88], ["met5", 0.8, 990.08], ["met5", 3621.24, 990.08], ["met5", 0.8, 1017.28], ["met5", 3621.24, 1017.28], ["met5", 0.8, 1044.48], ["met5", 3621.24, 1044.48], ["met5", 0.8, 1071.68], ["met5", 3621.24, 1071.68], ["met5", 0.8, 1098.88], ["met5", 3621.24, 1098.88], ["met5", 0.8, 1126.08], ["met5", 3621.24, 1126.08], ["met5", 0.8, 1153.28], ["met5", 3621.24, 1153.28], ["met5", 0.8, 1180.48], ["met5", 3621.24, 1180.48], ["met5", 0.8, 1207.68], ["met5", 3621.24, 1207.68], ["met5", 0.8, 1234.88], ["met5", 3621.24, 1234.88], ["met5", 0.8, 1262.08], ["met5", 3621.24, 1262.08], ["met5", 0.8, 1289.28], ["met5", 3621.24, 1289.28], ["met5", 0.8, 1316.48], ["met5", 3621.24, 1316.48], ["met5", 0.8, 1343.68], ["met5", 3621.24, 1343.68], ["met5", 0.8, 1370.88], ["met5", 3621.24, 1370.88], ["met5", 0.8, 1398.08], ["met5", 3621.24, 1398.08], ["met5", 0.8, 1425.28], ["met5", 3621.24, 1425.28], ["met5", 0.8, 1452.48], ["met5", 3621.24, 1452.48], ["met5", 0.8, 1479.68], ["met5", 3621.24, 1479.68], ["met5", 0.8, 1506.88], ["met5", 3621.24, 1506.88], ["met5", 0.8, 1534.08], ["met5", 3621.24, 1534.08], ["met5", 0.8, 1561.28], ["met5", 3621.24, 1561.28], ["met5", 0.8, 1588.48], ["met5", 3621.24, 1588.48], ["met5", 0.8, 1615.68], ["met5", 3621.24, 1615.68], ["met5", 0.8, 1642.88], ["met5", 3621.24, 1642.88], ["met5", 0.8, 1670.08], ["met5", 3621.24, 1670.08], ["met5", 0.8, 1697.28], ["met5", 3621.24, 1697.28], ["met5", 0.8, 1724.48], ["met5", 3621.24, 1724.48], ["met5", 0.8, 1751.68], ["met5", 3621.24, 1751.68], ["met5", 0.8, 1778.88], ["met5", 3621.24, 1778.88], ["met5", 0.8, 1806.08], ["met5", 3621.24, 1806.08], ["met5", 0.8, 1833.28], ["met5", 3621.24, 1833.28], ["met5", 0.8, 1860.48], ["met5", 3621.24, 1860.48], ["met5", 0.8, 1887.68], ["met5", 3621.24, 1887.68], ["met5", 0.8, 1914.88], ["met5", 3621.24, 1914.88], ["met5", 0.8, 1942.08], ["met5", 3621.24, 1942.08], ["met5", 0.8, 1969.28], ["met5", 3621.24, 1969.28], ["met5", 0.8, 1996.48], ["met5", 3621.24, 1996.48], ["met5", 0.8, 2023.68], ["met5", 3621.24, 2023.68], ["met5", 0.8, 2050.88], ["met5", 3621.24, 2050.88], ["met5", 0.8, 2078.08], ["met5", 3621.24, 2078.08], ["met5", 0.8, 2105.28], ["met5", 3621.24, 2105.28], ["met5", 0.8, 2132.48], ["met5", 3621.24, 2132.48], ["met5", 0.8, 2159.68], ["met5", 3621.24, 2159.68], ["met5", 0.8, 2186.88], ["met5", 3621.24, 2186.88], ["met5", 0.8, 2214.08], ["met5", 3621.24, 2214.08], ["met5", 0.8, 2241.28], ["met5", 3621.24, 2241.28], ["met5", 0.8, 2268.48], ["met5", 3621.24, 2268.48], ["met5", 0.8, 2295.68], ["met5", 3621.24, 2295.68], ["met5", 0.8, 2322.88], ["met5", 3621.24, 2322.88], ["met5", 0.8, 2350.08], ["met5", 3621.24, 2350.08], ["met5", 0.8, 2377.28], ["met5", 3621.24, 2377.28], ["met5", 0.8, 2404.48], ["met5", 3621.24, 2404.48]]
sources.VSS = [["met5", 0.8, 24.48], ["met5", 3621.24, 24.48], ["met5", 0.8, 51.68], ["met5", 3621.24, 51.68], ["met5", 0.8, 78.88], ["met5", 3621.24, 78.88], ["met5", 0.8, 106.08], ["met5", 3621.24, 106.08], ["met5", 0.8, 133.28], ["met5", 3621.24, 133.28], ["met5", 0.8, 160.48], ["met5", 3621.24, 160.48], ["met5", 0.8, 187.68], ["met5", 3621.24, 187.68], ["met5", 0.8, 214.88], ["met5", 3621.24, 214.88], ["met5", 0.8, 242.08], ["met5", 3621.24, 242.08], ["met5", 0.8, 269.28], ["met5", 3621.24, 269.28], ["met5", 0.8, 296.48], ["met5", 3621.24, 296.48], ["met5", 0.8, 323.68], ["met5", 3621.24, 323.68], ["met5", 0.8, 350.88], ["met5", 3621.24, 350.88], ["met5", 0.8, 378.08], ["met5", 3621.24, 378.08], ["met5", 0.8, 405.28], ["met5", 3621.24, 405.28], ["met5", 0.8, 432.48], ["met5", 3621.24, 432.48], ["met5", 0.8, 459.68], ["met5", 3621.24, 459.68], ["met5", 0.8, 486.88], ["met5", 3621.24, 486.88], ["met5", 0.8, 514.08], ["met5", 3621.24, 514.08], ["met5", 0.8, 541.28], ["met5", 3621.24, 541.28], ["met5", 0.8, 568.48], ["met5", 3621.24, 568.48], ["met5", 0.8, 595.68], ["met5", 3621.24, 595.68], ["met5", 0.8, 622.88], ["met5", 3621.24, 622.88], ["met5", 0.8, 650.08], ["met5", 3621.24, 650.08], ["met5", 0.8, 677.28], ["met5", 3621.24, 677.28], ["met5", 0.8, 704.48], ["met5", 3621.24, 704.48], ["met5", 0.8, 731.68], ["met5", 3621.24, 731.68], ["met5", 0.8, 758.88], ["met5", 3621.24, 758.88], ["met5", 0.8, 786.08], ["met5", 3621.24, 786.08], ["met5", 0.8, 813.28], ["met5", 3621.24, 813.28], ["met5", 0.8, 840.48], ["met5", 3621.24, 840.48], ["met5", 0.8, 867.68], ["met5", 3621.24, 867.68], ["met5", 0.8, 894.88], ["met5", 3621.24, 894.88], ["met5", 0.8, 922.08], ["met5", 3621.24, 922.08], ["met5", 0.8, 949.28], ["met5", 3621.24, 949.28], ["met5", 0.8, 976.48], ["met5", 3621.24, 976.48], ["met5", 0.8, 1003.68], ["met5", 3621.24, 1003.68], ["met5", 0.8, 1030.88], ["met5", 3621.24, 1030.88], ["met5", 0.8, 1058.08], ["met5", 3621.24, 1058.08], ["met5", 0.8, 1085.28], ["met5", 3621.24, 1085.28], ["met5", 0.8, 1112.48], ["met5", 3621.24, 1112.48], ["met5", 0.8, 1139.68], ["met5", 3621.24, 1139.68], ["met5", 0.8, 1166.88], ["met5", 3621.24, 1166.88], ["met5", 0.8, 1194.08], ["met5", 3621.24, 1194.08], ["met5", 0.8, 1221.28], ["met5", 3621.24, 1221.28], ["met5", 0.8, 1248.48], ["met5", 3621.24, 1248.48], ["met5", 0.8, 1275.68], ["met5", 3621.24, 1275.68], ["met5", 0.8, 1302.88], ["met5", 3621.24, 1302.88], ["met5", 0.8, 1330.08], ["met5", 3621.24, 1330.08], ["met5", 0.8, 1357.28], ["met5", 3621.24, 1357.28], ["met5", 0.8, 1384.48], ["met5", 3621.24, 1384.48], ["met5", 0.8, 1411.68], ["met5", 3621.24, 1411.68], ["met5", 0.8, 1438.88], ["met5", 3621.24, 1438.88], ["met5", 0.8, 1466.08], ["met5", 3621.24, 1466.08], ["met5", 0.8, 1493.28], ["met5", 3621.24, 1493.28], ["met5", 0.8, 1520.48], ["met5", 3621.24, 1520.48], ["met5", 0.8, 1547.68], ["met5", 3621.24, 1547.68], ["met5", 0.8, 1574.88], ["met5", 3621.24, 1574.88], ["met5", 0.8, 1602.08], ["met5", 3621.24, 1602.08], ["met5", 0.8, 1629.28], ["met5", 3621.24, 1629.28], ["met5", 0.8, 1656.48], ["met5", 3621.24, 1656.48], ["met5", 0.8, 1683.68], ["met5", 3621.24, 1683.68], ["met5", 0.8, 1710.88], ["met5", 3621.24, 1710.88], ["met5", 0.8, 1738.08], ["met5", 3621.24, 1738.08], ["met5", 0.8, 1765.28], ["met5", 3621.24, 1765.28], ["met5", 0.8, 1792.48], ["met5", 3621.24, 1792.48], ["met5", 0.8, 1819.68], ["met5", 3621.24, 1819.68], ["met5", 0.8, 1846.88], ["met5", 3621.24, 1846.88], ["met5", 0.8, 1874.08], ["met5", 3621.24, 1874.08], ["met5", 0.8, 1901.28], ["met5", 3621.24, 1901.28], ["met5", 0.8, 1928.48], ["met5", 3621.24, 1928.48], ["met5", 0.8, 1955.68], ["met5", 3621.24, 1955.68], ["met5", 0.8, 1982.88], ["met5", 3621.24, 1982.88], ["met5", 0.8, 2010.08], ["met5", 3621.24, 2010.08], ["met5", 0.8, 2037.28], ["met5", 3621.24, 2037.28], ["met5", 0.8, 2064.48], ["met5", 3621.24, 2064.48], ["met5", 0.8, 2091.68], ["met5", 3621.24, 2091.68], ["met5", 0.8, 2118.88], ["met5", 3621.24, 2118.88], ["met5", 0.8, 2146.08], ["met5", 3621.24, 2146.08], ["met5", 0.8, 2173.28], ["met5", 3621.24, 2173.28], ["met5", 0.8, 2200.48], ["met5", 3621.24, 2200.48], ["met5", 0.8, 2227.68], ["met5", 3621.24, 2227.68], ["met5", 0.8, 2254.88], ["met5", 3621.24, 2254.88], ["met5", 0.8, 2282.08], ["met5", 3621.24, 2282.08], ["met5", 0.8, 2309.28], ["met5", 3621.24, 2309.28], ["met5", 0.8, 2336.48], ["met5", 3621.24, 2336.48], ["met5", 0.8, 2363.68], ["met5", 3621.24, 2363.68], ["met5", 0.8, 2390.88], ["met5", 3621.24, 2390.88]]
