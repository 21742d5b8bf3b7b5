# Carnarvon-ACE: synthesis and layout up to placement (tools/README.rst names the programs)

SHELL = /bin/bash
ROOT := $(CURDIR)
THREADS ?= 8
TIME = /usr/bin/time -f 'time %e s, peak memory %M kB'

# Inputs
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/func.sdc

# Outputs: BUILD holds the stage databases, build/flow the flow's own work
VARIANT ?= base
BUILD ?= build/ace
NETLIST = $(BUILD)/synth.v
CORE ?= flow/core.mk
FLOW_WORK = $(ROOT)/build/flow/$(VARIANT)
RESULTS = $(FLOW_WORK)/results/sky130hd/ace/base

# Run-time copies of the SRAM views, where the sign-off configuration finds the LEFs
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS = $(BUILD)/macros
SRAM_LIBS = $(foreach sram,$(SRAMS),$(VIEWS)/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)
# Slow corner, with the extraction rules that flow/config.mk names
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)

include tools/flow.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) \
       ACE_ROOT=$(ROOT) ACE_NETLIST=$(ROOT)/$(NETLIST) ACE_SDC=$(ROOT)/$(SDC) ACE_VIEWS=$(ROOT)/$(VIEWS) ACE_CORE=$(ROOT)/$(CORE) \
       $(FLOW_TOOL_VARS) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_SCRIPTS = flow/config.mk $(CORE) flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/blockages.tcl \
                    flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/padding.tcl

.PHONY: all synth core-size floorplan place routability images early check-floorplan check-floorplan-bad \
        cts route finish gds signoff clean-flow

all: place

synth: $(NETLIST)

floorplan: $(BUILD)/floorplan.def

place: $(BUILD)/placed.def $(BUILD)/placed/report.log

# SRAM Liberty without the 0.04 ns limit, which no cell can meet
$(VIEWS)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM LEF with a gate area on each input, so that antenna repair sees the macro's pins
$(VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(dir $@)
	sed -e '/DIRECTION INPUT/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Die and core from the synthesized area; run after a synthesis that moved the area, then commit flow/core.mk
core-size: $(NETLIST) $(SRAM_LEFS)
	python3 flow/core_size.py --netlist $(NETLIST) --output $(CORE) \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(SRAM_LEFS))

# Floorplan: pins, scan flops, macros, soft blockages, taps and grid
$(BUILD)/floorplan.odb: $(NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS) $(SRAM_LIBS) $(SRAM_LEFS)
	rm -rf $(RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(TIME) $(FLOW) floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(BUILD)/floorplan.def: $(BUILD)/floorplan.odb
	$(call to_def,$<,$@)

# Placement: global placement, scan stitching, repair and detailed placement, then the flow's timing repair
$(BUILD)/placed.odb: $(BUILD)/floorplan.odb $(PLACE_SCRIPTS)
	rm -f $(RESULTS)/3_* $(FLOW_WORK)/logs/sky130hd/ace/base/3_*
	$(TIME) $(FLOW) place
	$(TIME) $(FLOW) place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@
	cp $(RESULTS)/3_place.sdc $(BUILD)/placed.sdc

$(BUILD)/placed.def: $(BUILD)/placed.odb
	$(call to_def,$<,$@)

# Timing, area and density of the placement
$(BUILD)/placed/report.log: $(BUILD)/placed.odb flow/report_placed.tcl
	@mkdir -p $(BUILD)/placed
	$(call stage_report,$(ROOT)/$<,$(ROOT)/$(BUILD)/placed,$(SLOW_LIBS),$(ROOT)/$(BUILD)/placed.sdc,flow/report_placed.tcl)
	@cat $(BUILD)/placed/summary.txt

# Global-route estimate of the placement on a copy
routability: $(BUILD)/placed.odb
	@mkdir -p $(BUILD)/placed
	$(call routability,$(ROOT)/$<,$(ROOT)/$(BUILD)/placed)

# Pictures of the placement, drawn by OpenROAD from the DEF
images: $(BUILD)/placed.def flow/images.tcl
	@mkdir -p $(BUILD)/images
	DEF=$(ROOT)/$< IMAGES=$(ROOT)/$(BUILD)/images LEFS='$(SYNTH_LEFS)' QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/images.tcl > $(BUILD)/images/images.log 2>&1 \
	    || { tail -20 $(BUILD)/images/images.log; exit 1; }
	@ls $(BUILD)/images/*.png

# Constraints and taps before routing
early: $(BUILD)/placed.def
	@test -f signoff/ace.toml || { echo "early: signoff/ace.toml does not exist yet"; exit 1; }
	signoff run signoff/ace.toml --early $(BUILD)/placed.def

# The placed design against the floorplan and scan targets
check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef-dir $(SRAM_KIT)/lef

# The same check must fail on a deliberately wrong floorplan
check-floorplan-bad:
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
	    --config tests/cases/floorplan_bad/config.mk \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef-dir $(SRAM_KIT)/lef \
	    > build/flow/floorplan_bad.log 2>&1; status=$$?; cat build/flow/floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-bad: expected exit 1, got $$status"; exit 1; fi; \
	for item in $$(cat tests/cases/floorplan_bad/expected.txt); do \
	    grep -q "^FAIL $$item" build/flow/floorplan_bad.log || { echo "check-floorplan-bad: $$item did not fail"; exit 1; }; \
	done; echo "check-floorplan-bad: the wrong floorplan failed as expected"

# Later stages are not part of this flow yet
cts route finish gds signoff:
	@echo "$@: this stage is not built yet; the flow stops after placement"; exit 1

clean-flow:
	rm -rf $(FLOW_WORK) $(BUILD)/floorplan.* $(BUILD)/placed.* $(BUILD)/placed $(BUILD)/images
