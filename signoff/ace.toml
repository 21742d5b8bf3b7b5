# Sign-off of ace as built by the flow
include = "signoff/ace.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ace/synth.v"
def = "build/ace/final.def"
gds = "build/ace/final.gds"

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
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# Supply feed points
# Placeholders: the floorplan fixes where each met5 strap meets the west and east die edges, and every such end
# becomes a point here. The nets are the flow's VDD and VSS.
[power]
sources.VDD = [["met5", 0.0, 0.0], ["met5", 2900.0, 0.0]]
sources.VSS = [["met5", 0.0, 0.0], ["met5", 2900.0, 0.0]]
