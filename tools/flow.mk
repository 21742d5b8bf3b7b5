# Tools of the flow: gatesyn for synthesis, laypnr as the router in the ORFS stages.
# The Makefile sets RTL_FILES, SDC, NETLIST, BUILD, VIEWS, SRAM_VIEWS and THREADS first.

SYNTH_EXE = gatesyn
ROUTER_EXE = /usr/local/bin/laypnr
ROUTER = $(ROUTER_EXE) -exit -no_init -threads $(THREADS)

SYNTH_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
             $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
             $(SRAM_LEFS)
SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
SYNTH_REPORTS = $(BUILD)/synth

# Synthesis: slow corner first, then the SRAMs; --same-polarity, register policy keep and
# set_keep_registers are in the script
$(NETLIST): $(call stamped,$(RTL_FILES) $(SDC) tools/synth.tcl) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(dir $@) $(SYNTH_REPORTS)
	SYNTH_TOP=ace \
	SYNTH_FILES='$(RTL_FILES)' \
	SYNTH_SDC=$(SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS='$(SYNTH_LIB) $(SRAM_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(SYNTH_REPORTS) \
	$(TIME) $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_REPORTS)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_REPORTS)/synth.log; exit 1; }
	@grep -E "^(Chip area|Number of cells)" $(SYNTH_REPORTS)/area.txt || true

# The ORFS stages run in the router, which estimates wires from the extraction rules
FLOW_TOOL_VARS = OPENROAD_EXE=$(ROUTER_EXE) LAYER_PARASITICS_FILE=$(CURDIR)/tools/parasitics.tcl

# DEF of a stage database: OpenROAD can't read the router's .odb
define to_def
	DB=$(1) DEF=$(2) $(ROUTER) tools/to_def.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }
endef

# Reports of a stage database
define stage_report
	DB=$(1) REPORT_DIR=$(2) LIBS='$(3)' SDC_FILE=$(4) PARASITICS=$(CURDIR)/tools/parasitics.tcl \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd RCX_RULES=$(RC_RULES) \
	$(ROUTER) $(5) > $(2)/report.log 2>&1 \
	    || { tail -30 $(2)/report.log; exit 1; }
endef

# Whether the placement will route, judged on a copy: nothing is routed in the stage databases
define routability
	DB=$(1) REPORT_DIR=$(2) $(ROUTER) tools/routability.tcl > $(2)/routability.log 2>&1 \
	    || { tail -30 $(2)/routability.log; exit 1; }
	@grep -E "^routability:" $(2)/routability.log
endef
