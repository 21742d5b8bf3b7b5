# ace on sky130hd: flow settings by stage.
# The make include of the tools sets the programs, and the Makefile passes ACE_ROOT, ACE_NETLIST,
# ACE_SDC, ACE_VIEWS, ACE_CORE and ACE_SCAN_CHAINS.

export DESIGN_NAME = ace
export DESIGN_NICKNAME = ace
export PLATFORM = sky130hd

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(ACE_NETLIST)
export VERILOG_FILES = $(ACE_NETLIST)
export SDC_FILE = $(ACE_SDC)

# SRAM views. The Liberty and LEF are run-time copies: the Liberty without the 0.04 ns slew limit on
# address and mask pins, the LEF with a gate area on every input for antenna repair.
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(ACE_VIEWS)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(ACE_VIEWS)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

# Corners: setup at ss 1.60 V 100 C, hold also at ff 1.95 V -40 C
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Floorplan: core and die from the arrangement's outline, 10 um between them
include $(ACE_CORE)
export ACE_ARRANGEMENT
export FOOTPRINT_TCL = $(ACE_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(ACE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ACE_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(ACE_ROOT)/flow/blockages.tcl
export TAPCELL_TCL = $(ACE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(ACE_ROOT)/flow/pdn.tcl

# Signals on met1 to met4, met5 for the grid alone
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
export PLACE_DENSITY ?= 0.62
# Repairs keep a third of the slew limit for the routed wires, which went 20% over it with a fifth (r13),
# and a fifth of the capacitance limits (an SRAM output reached 29.6 fF against 27.6 in r15)
export SLEW_MARGIN = 35
export CAP_MARGIN = 20
# The capture flops stand firm beside the fe_data pins from the start, with their data nets kept from
# repair, and the feedthrough flops beside their trk_in and trk_out pins
export PRE_GLOBAL_PLACE_TCL = $(ACE_ROOT)/flow/feedthrough.tcl
export POST_GLOBAL_PLACE_TCL = $(ACE_ROOT)/flow/scan_stitch.tcl
export ACE_SCAN_CHAINS
export PRE_DETAIL_PLACE_TCL = $(ACE_ROOT)/flow/padding.tcl

# Setup repair on the detailed placement, legalized again after it; then no scan_en tree net over the
# floorplan check's fanout
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(ACE_ROOT)/flow/padding.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(ACE_ROOT)/flow/scan_enable.tcl

# Clock trees: muxes at their pins and scan_clk to every mux before the tree builder, which takes
# trk_clk; our core_clk, reg_clk and fe_clk trees after it, then timing repair on the built trees
# with the constraints read again (ACE_SDC, since SDC_FILE is unset by then)
export PRE_CTS_TCL = $(ACE_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(ACE_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ACE_SDC
export HOLD_SLACK_MARGIN = 0.15

# Global routing: layers and their adjustments, then antenna diodes with a margin on the ratio
export PRE_GLOBAL_ROUTE_TCL = $(ACE_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ACE_ROOT)/flow/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# Metal fill. The platform's stream map has no fill layers, so the Makefile streams with a copy that
# puts the fill on datatype 28 of each metal's mask layer (it must come on make's command line,
# since the platform sets KLAYOUT_TECH_FILE after this file).
export USE_FILL = 1

# Sign-off judges the drop from its own feed points, so the flow's estimate is left out. The flow's
# metrics time every path from every port, which the clock muxes ahead of the port budgets' reference
# pins can stall, so our own stage reports take their place.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
