# Carnarvon-ACE: synthesis and layout to GDS (tools/README.rst names the programs)

SHELL = /bin/bash
ROOT := $(CURDIR)
THREADS ?= 8
TIME = /usr/bin/time -f 'time %e s, peak memory %M kB'

.DEFAULT_GOAL := all

# Inputs
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/func.sdc

# Outputs: BUILD holds the stage databases, build/flow the flow's own work
VARIANT ?= base
BUILD ?= build/ace
NETLIST = $(BUILD)/synth.v
CORE ?= flow/core.mk
ARRANGEMENT ?= flow/arrangements/pingpong_north_3060.tcl
# Flow settings of the arrangement, where it has any (a file of the same name ending in .mk)
ARRANGEMENT_SETTINGS = $(wildcard $(ARRANGEMENT:.tcl=.mk))
ifneq ($(ARRANGEMENT_SETTINGS),)
include $(ARRANGEMENT_SETTINGS)
endif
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

# Stage inputs by content: the stamp of a file holds its checksum and is written again only when that
# changes, so a checkout or a touch that leaves a script as it was redoes no stage
STAMPS = $(BUILD)/stamps
stamped = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

include tools/flow.mk
include flow/supply.mk

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) \
       ACE_ROOT=$(ROOT) ACE_NETLIST=$(ROOT)/$(NETLIST) ACE_SDC=$(ROOT)/$(SDC) ACE_VIEWS=$(ROOT)/$(VIEWS) ACE_CORE=$(ROOT)/$(CORE) \
       ACE_ARRANGEMENT=$(ROOT)/$(ARRANGEMENT) \
       ACE_SCAN_CHAINS=$(ROOT)/$(BUILD)/scan_chains.txt \
       $(FLOW_TOOL_VARS) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_SCRIPTS = flow/config.mk $(CORE) $(ARRANGEMENT) flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/blockages.tcl \
                    flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = flow/feedthrough.tcl flow/scan_stitch.tcl flow/gate_copies.tcl flow/padding.tcl flow/capture.tcl flow/clock_tree.tcl flow/floorplan.tcl flow/scan_enable.tcl
CTS_SCRIPTS = flow/cts.tcl flow/post_cts.tcl flow/clock_tree.tcl flow/floorplan.tcl flow/shift.tcl flow/capture.tcl
ROUTE_SCRIPTS = flow/global_route.tcl flow/antennas.tcl flow/clock_tree.tcl flow/capture.tcl
LOGS = $(FLOW_WORK)/logs/sky130hd/ace/base
FAST_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

.PHONY: all synth core-size floorplan place routability channel-cuts images run-images early check-floorplan check-floorplan-bad \
        cts grt route finish gds clean-flow

all: gds

synth: $(NETLIST)

# The netlist follows the list of RTL files as well as their dates, so that a run on a frozen copy of
# rtl/ and one on rtl/ itself never share a netlist
$(NETLIST): $(BUILD)/rtl_files.txt
$(BUILD)/rtl_files.txt: FORCE
	@mkdir -p $(dir $@)
	@echo '$(RTL_FILES)' | cmp -s - $@ || echo '$(RTL_FILES)' > $@

.PHONY: FORCE
FORCE:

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
	python3 flow/core_size.py --netlist $(NETLIST) --arrangement $(ARRANGEMENT) --output $(CORE) \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(SRAM_LEFS))

# Floorplan: pins, scan flops, macros, soft blockages, taps and grid
$(BUILD)/floorplan.odb: $(NETLIST) $(call stamped,$(SDC) $(FLOORPLAN_SCRIPTS)) $(SRAM_LIBS) $(SRAM_LEFS)
	rm -rf $(RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(TIME) $(FLOW) floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(BUILD)/floorplan.def: $(BUILD)/floorplan.odb
	$(call to_def,$<,$@)

# Placement: global placement, scan stitching, repair and detailed placement, then the flow's timing repair
$(BUILD)/placed.odb: $(BUILD)/floorplan.odb $(call stamped,$(PLACE_SCRIPTS))
	rm -f $(RESULTS)/3_* $(FLOW_WORK)/logs/sky130hd/ace/base/3_*
	$(TIME) $(FLOW) place
	$(TIME) $(FLOW) place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@
	cp $(RESULTS)/3_place.sdc $(BUILD)/placed.sdc

$(BUILD)/placed.def: $(BUILD)/placed.odb
	$(call to_def,$<,$@)

# Timing, area and density of the placement
$(BUILD)/placed/report.log: $(BUILD)/placed.odb $(call stamped,flow/report_placed.tcl)
	@mkdir -p $(BUILD)/placed
	$(call stage_report,$(ROOT)/$<,$(ROOT)/$(BUILD)/placed,$(SLOW_LIBS),$(ROOT)/$(BUILD)/placed.sdc,flow/report_placed.tcl)
	@cat $(BUILD)/placed/summary.txt

# Global-route estimate of the placement on a copy
routability: $(BUILD)/placed.odb
	@mkdir -p $(BUILD)/placed
	$(call routability,$(ROOT)/$<,$(ROOT)/$(BUILD)/placed)

# Channel plan: crossings of the cut lines through the bands and tier gaps, counted on the placement with
# its trees and on the flow's global route of it (no tracks held back, congestion allowed and reported),
# with a picture of the route's use of the gcell edges
CORE_BOX = $(shell sed -n 's/^export CORE_AREA = //p' $(CORE))
channel-cuts: $(BUILD)/cts.def $(SRAM_LEFS)
	@mkdir -p $(BUILD)/channels
	DB=$(ROOT)/$(BUILD)/cts.odb ROUTE=1 GUIDES=$(ROOT)/$(BUILD)/channels/guides.txt \
	    $(ROUTER) scripts/route_guides.tcl > $(BUILD)/channels/route.log 2>&1 || { tail -20 $(BUILD)/channels/route.log; exit 1; }
	@grep -E "GRT-(9011|9038|1285)" $(BUILD)/channels/route.log | tail -3
	python3 scripts/channel_cuts.py --def $(BUILD)/cts.def --core $(CORE_BOX) --tag $(VARIANT) \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(SRAM_LEFS)) \
	    --guides $(BUILD)/channels/guides.txt --json $(BUILD)/channels/cuts.json > $(BUILD)/channels/cuts.txt
	@tail -1 $(BUILD)/channels/cuts.txt
	python3 scripts/route_map.py --guides $(BUILD)/channels/guides.txt --def $(BUILD)/cts.def $(addprefix --lef ,$(SRAM_LEFS)) \
	    --output $(BUILD)/channels/route_map.png

# Pictures of the placement, drawn by OpenROAD from the DEF
images: $(BUILD)/placed.def flow/images.tcl
	@mkdir -p $(BUILD)/images
	DEF=$(ROOT)/$< IMAGES=$(ROOT)/$(BUILD)/images LEFS='$(SYNTH_LEFS)' QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/images.tcl > $(BUILD)/images/images.log 2>&1 \
	    || { tail -20 $(BUILD)/images/images.log; exit 1; }
	@ls $(BUILD)/images/*.png

# Small pictures of the routed layout for the run records (runs/layout.png, density.png, congestion.png)
run-images: $(BUILD)/final.def flow/images.tcl
	DEF=$(ROOT)/$< IMAGES=$(ROOT)/runs LAYOUT_IMAGE=layout.png IMAGE_WIDTH=900 LEFS='$(SYNTH_LEFS)' \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/images.tcl > $(BUILD)/run_images.log 2>&1 \
	    || { tail -20 $(BUILD)/run_images.log; exit 1; }
	for image in layout density congestion; do convert runs/$$image.png -colors 64 -strip PNG8:runs/$$image.png; done
	@ls -l runs/layout.png runs/density.png runs/congestion.png

# Constraints and taps before routing
early: $(BUILD)/placed.def
	@test -f signoff/ace.toml || { echo "early: signoff/ace.toml does not exist yet"; exit 1; }
	signoff run signoff/ace.toml --early $(BUILD)/placed.def

# The placed design against the floorplan and scan targets
check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk --arrangement $(ARRANGEMENT) \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef-dir $(SRAM_KIT)/lef

# The same check must fail on a deliberately wrong floorplan
check-floorplan-bad:
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
	    --config tests/cases/floorplan_bad/config.mk --arrangement tests/cases/floorplan_bad/arrangement.tcl \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef-dir $(SRAM_KIT)/lef \
	    > build/flow/floorplan_bad.log 2>&1; status=$$?; cat build/flow/floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-bad: expected exit 1, got $$status"; exit 1; fi; \
	for item in $$(cat tests/cases/floorplan_bad/expected.txt); do \
	    grep -q "^FAIL $$item" build/flow/floorplan_bad.log || { echo "check-floorplan-bad: $$item did not fail"; exit 1; }; \
	done; echo "check-floorplan-bad: the wrong floorplan failed as expected"


# CI: the model tests and the function checks of sign-off beside the flow at full size through the final
# database, then the checks of the placed and the routed design. Parts that share no file run side by side,
# each part's output in one piece as it ends. Every part that starts the flow runs it as one serial make,
# whose stages must not run side by side. The flow and sign-off get fixed core counts whatever the machine.
CI_JOBS = 6
CI_THREADS = 8
# The early run on the placed DEF has judged the constraints (constrained, exceptions), and the
# repairs after it add no endpoint, so the routed design gets the macro and grid checks
CI_SIGNOFF = macros,grid
CI_SIGNOFF_CORES = 6

.PHONY: ci ci-parts ci-place ci-placed ci-flow ci-gds ci-routed ci-bad ci-signoff model-test function equiv-ci
# The last lines name every part that failed, since the parts print in the order they end
ci:
	@mkdir -p build
	@set -o pipefail; start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) -k --output-sync=recurse ci-parts SIGNOFF_CORES=4 2>&1 \
	    | tee build/ci.log; status=$$?; \
	echo "ci: $$(nproc) cores, $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then \
	    grep -E '^make(\[[0-9]+\])?: \*\*\* ' build/ci.log | sed 's/^/ci: failed: /' \
	        || echo "ci: failed, and make named no target"; \
	fi; exit $$status

ci-parts: model-test function unit-tests reset-edges ci-bad ci-placed ci-gds ci-routed

ci-place:
	$(MAKE) --no-print-directory -j1 THREADS=$(CI_THREADS) place

ci-placed: ci-place
	$(MAKE) --no-print-directory -j1 -k early check-floorplan

ci-flow: ci-place
	$(MAKE) --no-print-directory -j1 THREADS=$(CI_THREADS) route finish

ci-gds: ci-flow
	$(MAKE) --no-print-directory -j1 THREADS=$(CI_THREADS) gds

ci-routed: ci-flow
	$(MAKE) --no-print-directory -j 4 -k check-routed check-feedthrough equiv-ci equiv-bad ci-signoff

# make equiv for CI: a failure passes only while signoff/pending lists the own check equiv, and is printed
equiv-ci:
	@$(MAKE) --no-print-directory equiv || { grep -q '^equiv ' signoff/pending \
	    && echo "equiv-ci: make equiv failed, listed in signoff/pending as equiv"; }

# The floorplan bad case writes its log into build/flow, which the flow may not have made yet
ci-bad:
	@mkdir -p build/flow
	$(MAKE) --no-print-directory -k check-floorplan-bad check-routed-bad capture-check-bad supply-points-bad pin-order-bad

# Sign-off's checks that need neither the GDS nor the gate-level runs, on the routed design
ci-signoff:
	signoff run signoff/ace.toml --only $(CI_SIGNOFF) --out build/signoff/ci -j $(CI_SIGNOFF_CORES)

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# Unit testbenches of the register port, FIFO, result queue, SRAM wrappers and the top at each LANES
.PHONY: unit-tests reset-edges
unit-tests:
	SEEDS="1 2" bash tests/top/run.sh

# The top-level testbench's reset runs under monitors that fail where a reset's assertion reaches
# logic of another reset between two clock edges
reset-edges:
	bash tests/resets/run.sh

function:
	signoff run signoff/ace.toml --only lock,design,bench,coverage,mutants --out build/signoff/function \
	    $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

# Router violations, unrouted nets and the slack of the flow's final report, where negative slack
# passes only if signoff/pending lists it
ROUTE_LOG ?= $(LOGS)/5_2_route.log
ROUTE_REPORT ?= $(FLOW_WORK)/reports/sky130hd/ace/base/5_route_drc.rpt
ECO_LOGS ?= $(BUILD)/eco/*.log

.PHONY: check-routed check-routed-bad
check-routed:
	python3 scripts/check_routed.py --route-log $(ROUTE_LOG) --drc-report $(ROUTE_REPORT) \
	    $$(for log in $(ECO_LOGS); do [ -f "$$log" ] && echo "--eco-log $$log"; done) \
	    --def $(FINAL_DEF) --slow $(BUILD)/final/slow/summary.txt --fast $(BUILD)/final/fast/summary.txt \
	    --pending signoff/pending

check-routed-bad:
	scripts/expect_fail.sh $(CHECKS)/bad/routed.log tests/cases/route_bad/expected.txt \
	    python3 scripts/check_routed.py --route-log tests/cases/route_bad/route.log \
	    --drc-report tests/cases/route_bad/drc.rpt --def tests/cases/route_bad/bad.def \
	    --slow tests/cases/route_bad/slow.txt --fast tests/cases/route_bad/fast.txt --pending tests/cases/route_bad/pending

# Two trk_clk stages on every bit of the placed netlist, until a final one exists
check-feedthrough-placed: $(BUILD)/placed.def $(SRAM_LEFS)
	@mkdir -p build/checks
	DEF=$(BUILD)/placed.def MACRO_LEFS='$(SRAM_LEFS)' NETLIST=build/checks/placed.v \
	    openroad -no_init -no_splash -threads 2 -exit scripts/def_netlist.tcl > build/checks/placed.v.log 2>&1 \
	    || { tail -5 build/checks/placed.v.log; exit 1; }
	python3 scripts/feedthrough_stages.py --netlist build/checks/placed.v \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(SRAM_LEFS))

# Own checks of the targets that sign-off does not judge (signoff/README.rst)
CHECKS = build/checks
FINAL_DEF ?= $(BUILD)/final.def
SPEF_DIR ?= build/signoff/ace/parasitics
STITCH_LOG ?= $(BUILD)/scan_chains.txt
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CHECK_STA = openroad -no_init -no_splash -threads 2 -exit
TIMING_ENV = MACRO_LEFS='$(SRAM_LEFS)' SDC=constraints/func.sdc
FINAL_NETLIST = $(if $(wildcard $(FINAL_DEF)),$(CHECKS)/final.v)
CAPTURE_CORNERS = ss_100C_1v60 ff_n40C_1v95

.PHONY: own-checks check-clocks capture-table check-feedthrough check-util four-state scan-shift \
        own-checks-bad check-clocks-bad capture-table-bad check-feedthrough-bad check-util-bad four-state-bad scan-shift-bad

own-checks: check-clocks capture-table capture-check-final check-feedthrough check-util four-state scan-shift

# Netlist of the final layout, written afresh each time. No check names a layout file as a prerequisite,
# so that a check never starts the flow; a missing file fails the check instead.
.PHONY: $(CHECKS)/final.v
$(CHECKS)/final.v: $(SRAM_LEFS)
	@mkdir -p $(CHECKS)
	DEF=$(FINAL_DEF) MACRO_LEFS='$(SRAM_LEFS)' NETLIST=$@ $(CHECK_STA) scripts/def_netlist.tcl > $@.log 2>&1 \
	    || { tail -5 $@.log; exit 1; }

# core_clk and trk_clk trees, fe_clk at the capture flops: slow corner, extracted parasitics
check-clocks: $(SRAM_LEFS)
	@mkdir -p $(CHECKS)/clocks
	@CORNER=ss_100C_1v60 DEF=$(FINAL_DEF) SPEF=$(SPEF_DIR)/ss_100C_1v60.spef OUT=$(CHECKS)/clocks $(TIMING_ENV) \
	    $(CHECK_STA) scripts/clock_tree.tcl > $(CHECKS)/clocks/clock_tree.log 2>&1; status=$$?; \
	grep -v -E '^\[(INFO|WARNING)' $(CHECKS)/clocks/clock_tree.log; exit $$status

# Report of the core_clk tree as built, sink by sink and by group of registers (not a check)
.PHONY: clock-tree-report
clock-tree-report: $(SRAM_LEFS)
	@mkdir -p $(CHECKS)/clocks
	@CORNER=ss_100C_1v60 DEF=$(FINAL_DEF) SPEF=$(SPEF_DIR)/ss_100C_1v60.spef OUT=$(CHECKS)/clocks $(TIMING_ENV) \
	    $(CHECK_STA) scripts/clock_tree_report.tcl > $(CHECKS)/clocks/tree_report.log 2>&1; status=$$?; \
	grep -v -E '^\[(INFO|WARNING)' $(CHECKS)/clocks/tree_report.log; exit $$status

# Capture table of the fe_data lanes at both corners; the copy in doc/ is committed, with the run that RUN names
capture-table: $(SRAM_LEFS)
	@mkdir -p $(CHECKS)/capture
	@pids=""; for corner in $(CAPTURE_CORNERS); do \
	    CORNER=$$corner DEF=$(FINAL_DEF) SPEF=$(SPEF_DIR)/$$corner.spef OUT=$(CHECKS)/capture/$$corner $(TIMING_ENV) \
	        $(CHECK_STA) scripts/capture_table.tcl > $(CHECKS)/capture/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E '^(FAIL|capture_table)' $(foreach corner,$(CAPTURE_CORNERS),$(CHECKS)/capture/$(corner).log); \
	[ $$status -eq 0 ] || exit 2
	python3 scripts/capture_table.py $(foreach corner,$(CAPTURE_CORNERS),--corner $(corner) $(CHECKS)/capture/$(corner)/capture.tsv) \
	    --output $(CHECKS)/capture_table.rst --run '$(RUN)' --commit '$(COMMIT)'; status=$$?; \
	if [ -z '$(RUN)' ] || [ -n "$${ESTIMATE:-}" ]; then \
	    echo "capture-table: doc/capture_table.rst left as it was, since RUN is not set or ESTIMATE is"; \
	elif [ -s $(CHECKS)/capture_table.rst ] && [ $$status -le 1 ]; then \
	    cp $(CHECKS)/capture_table.rst doc/capture_table.rst; echo "capture-table: doc/capture_table.rst written"; fi; \
	exit $$status

# Two trk_clk stages from every trk_in bit to its trk_out bit
check-feedthrough: $(CHECKS)/final.v $(SRAM_LEFS)
	python3 scripts/feedthrough_stages.py --netlist $< --lef $(CELL_LEF) $(addprefix --lef ,$(SRAM_LEFS))

# Utilization of the placed design against the 55% start value it was sized for, and the 66% ceiling
check-util: $(SRAM_LEFS)
	python3 scripts/utilization.py --def $(BUILD)/placed.def --cell-lef $(CELL_LEF) $(addprefix --macro-lef ,$(SRAM_LEFS)) \
	    --start-pct 55 --max-pct 66

# Control outputs after the minimum resets, RTL and (once it exists) the final netlist
four-state: $(FINAL_NETLIST)
	$(if $(FINAL_NETLIST),,@echo "note: $(FINAL_DEF) does not exist yet, so the RTL alone is simulated")
	scripts/reset_unknowns.sh rtl $(FINAL_NETLIST)

# Every scan chain of the final netlist, lengths from the chains file of the stitching
scan-shift: $(CHECKS)/final.v
	scripts/scan_shift.sh $< $(STITCH_LOG)

# Each check must fail on its bad case
own-checks-bad: check-clocks-bad capture-table-bad check-feedthrough-bad check-util-bad four-state-bad scan-shift-bad

check-clocks-bad: $(SRAM_LEFS)
	scripts/expect_fail.sh $(CHECKS)/bad/clock_tree.log tests/cases/timing_bad/expected_clock_tree.txt \
	    env CORNER=ss_100C_1v60 DEF=tests/cases/timing_bad/ace.v OUT=$(CHECKS)/bad/clocks $(TIMING_ENV) \
	    $(CHECK_STA) scripts/clock_tree.tcl

capture-table-bad: $(SRAM_LEFS)
	@mkdir -p $(CHECKS)/bad
	for corner in $(CAPTURE_CORNERS); do \
	    CORNER=$$corner DEF=tests/cases/timing_bad/ace.v OUT=$(CHECKS)/bad/capture/$$corner $(TIMING_ENV) \
	        $(CHECK_STA) scripts/capture_table.tcl > $(CHECKS)/bad/capture_$$corner.log 2>&1 \
	        || { tail -5 $(CHECKS)/bad/capture_$$corner.log; exit 1; }; \
	done
	scripts/expect_fail.sh $(CHECKS)/bad/capture_table.log tests/cases/timing_bad/expected_capture.txt \
	    python3 scripts/capture_table.py $(foreach corner,$(CAPTURE_CORNERS),--corner $(corner) $(CHECKS)/bad/capture/$(corner)/capture.tsv) \
	    --output $(CHECKS)/bad/capture_table.rst --run "the bad case tests/cases/timing_bad/ace.v"

check-feedthrough-bad:
	scripts/expect_fail.sh $(CHECKS)/bad/feedthrough.log tests/cases/feedthrough_bad/expected.txt \
	    python3 scripts/feedthrough_stages.py --netlist tests/cases/feedthrough_bad/bad.v --width 6 --lef $(CELL_LEF)

check-util-bad: $(SRAM_LEFS)
	scripts/expect_fail.sh $(CHECKS)/bad/utilization.log tests/cases/utilization_bad/expected.txt \
	    python3 scripts/utilization.py --def tests/cases/utilization_bad/bad.def --cell-lef $(CELL_LEF) \
	    $(addprefix --macro-lef ,$(SRAM_LEFS)) --start-pct 55 --max-pct 66
	scripts/expect_fail.sh $(CHECKS)/bad/utilization_start.log tests/cases/utilization_bad/expected_start.txt \
	    python3 scripts/utilization.py --def tests/cases/utilization_bad/bad.def --cell-lef $(CELL_LEF) \
	    $(addprefix --macro-lef ,$(SRAM_LEFS)) --start-pct 80 --max-pct 90

four-state-bad:
	OUT=$(CHECKS)/bad/four_state scripts/expect_fail.sh $(CHECKS)/bad/four_state.log tests/cases/four_state_bad/expected.txt \
	    scripts/reset_unknowns.sh tests/cases/four_state_bad/ace.v

scan-shift-bad:
	OUT=$(CHECKS)/bad/scan scripts/expect_fail.sh $(CHECKS)/bad/scan_shift.log tests/cases/scan_bad/expected.txt \
	    scripts/scan_shift.sh tests/cases/scan_bad/ace.v tests/cases/scan_bad/stitch.log

# Equivalence of the final netlist with the RTL (tools/README.rst)
include tools/equiv.mk

# Capture flops beside the fe_data pins
include flow/capture.mk
include flow/handoff.mk
include flow/views.mk

# Whole sign-off from a clean checkout: the flow to GDS, sign-off itself, the own checks and the
# equivalence check. The checks all run even where one fails, and the target fails at the end if any did.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory -j1 synth place cts grt route finish gds
	@failed=""; \
	signoff run signoff/ace.toml $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory -j1 -k own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory -j1 equiv || failed="$$failed equiv"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: sign-off, the own checks and the equivalence check passed"

# Clock trees and the timing repair after them, from the repaired placement
cts: $(BUILD)/cts.def $(BUILD)/cts/slow/report.log $(BUILD)/cts/fast/report.log

$(BUILD)/cts.odb: $(BUILD)/placed.odb $(call stamped,$(CTS_SCRIPTS) constraints/shift.sdc $(ARRANGEMENT_SETTINGS))
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(LOGS)/4_* $(LOGS)/5_* $(LOGS)/6_*
	cp $(BUILD)/placed.odb $(RESULTS)/3_place.odb
	$(TIME) $(FLOW) do-cts
	@mkdir -p $(BUILD)/cts
	DB=$(RESULTS)/4_cts.odb OUT_DB=$(RESULTS)/4_cts.odb SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
	SHIFT_SDC=constraints/shift.sdc SHIFT_HOLD_MARGIN=0.1 SHIFT_INPUTS_LATER=$(SHIFT_INPUTS_LATER) PARASITICS=$(ROOT)/tools/parasitics.tcl \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd RCX_RULES=$(RC_RULES) \
	    $(TIME) $(ROUTER) flow/shift.tcl > $(BUILD)/cts/shift.log 2>&1 || { tail -20 $(BUILD)/cts/shift.log; exit 1; }
	@grep -E '^time|RSZ-00(46|32)' $(BUILD)/cts/shift.log
	cp $(RESULTS)/4_cts.odb $@
	cp $(RESULTS)/4_cts.sdc $(BUILD)/cts.sdc

$(BUILD)/cts.def: $(BUILD)/cts.odb
	$(call to_def,$<,$@)

# Global route, antenna diodes and the repairs on global-route wires
grt: $(BUILD)/grt.def $(BUILD)/grt/slow/report.log $(BUILD)/grt/fast/report.log

$(BUILD)/grt.odb: $(BUILD)/cts.odb $(call stamped,$(ROUTE_SCRIPTS))
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(LOGS)/5_* $(LOGS)/6_*
	$(TIME) $(FLOW) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@
	cp $(RESULTS)/5_1_grt.sdc $(BUILD)/grt.sdc

$(BUILD)/grt.def: $(BUILD)/grt.odb
	$(call to_def,$<,$@)

# Detailed route, repairs on extracted wires in each mode with a route of what they changed, then
# filler cells
route: $(BUILD)/routed.def

ECO_LEAF_SLEW ?= 0.205
ECO_CORE_SCAN_LEAD ?= 0.0
ECO_TRK_SCAN_ALIGN ?= 0
SHIFT_INPUTS_LATER ?= 0
RC_RULES_MIN = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
ECO_ENV = SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' PARASITICS=$(ROOT)/tools/parasitics.tcl \
          PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd RCX_RULES=$(RC_RULES) RCX_MAX=$(RC_RULES) RCX_MIN=$(RC_RULES_MIN) \
          ECO_SLEW_MARGIN=15 ECO_CAP_MARGIN=15 ECO_CLOCK_SLEW=0.20 ECO_TREE_SLEW=0.42 ECO_TREE_REACH=700 ECO_SETUP_MARGIN=0.15 ECO_TREE_TOLERANCE=0.08 \
          ECO_LEAF_SLEW=$(ECO_LEAF_SLEW) ECO_MAX_TRANSITION=0.48 ECO_CORE_SCAN_LEAD=$(ECO_CORE_SCAN_LEAD) ECO_TRK_SCAN_ALIGN=$(ECO_TRK_SCAN_ALIGN)
define eco
	@mkdir -p $(BUILD)/eco/$(1)
	DB=$(2) OUT_DB=$(3) OUT_DIR=$(BUILD)/eco/$(1) ECO_MODE=$(1) ECO_SDC=$(4) ECO_HOLD_MARGIN=$(5) $(ECO_ENV) \
	    $(TIME) $(ROUTER) flow/eco.tcl > $(BUILD)/eco/$(1).log 2>&1 || { tail -30 $(BUILD)/eco/$(1).log; exit 1; }
	@grep -E '^(eco:|time|worst slack)' $(BUILD)/eco/$(1).log
endef

$(BUILD)/routed.odb: $(BUILD)/grt.odb $(call stamped,flow/eco.tcl flow/clock_tree.tcl flow/floorplan.tcl flow/capture.tcl flow/inset_taps.tcl constraints/shift.sdc $(ARRANGEMENT_SETTINGS))
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_* $(LOGS)/5_2_* $(LOGS)/5_3_* $(LOGS)/6_*
	$(TIME) $(FLOW) do-5_2_route
	$(call eco,func,$(RESULTS)/5_2_route.odb,$(BUILD)/eco/func.odb,$(ROOT)/$(SDC),0.03)
	$(call eco,shift,$(BUILD)/eco/func.odb,$(BUILD)/eco/shift.odb,$(ROOT)/constraints/shift.sdc,0.05)
	DB=$(BUILD)/eco/shift.odb OUT_DB=$(RESULTS)/5_2_route.odb $(ROUTER) flow/inset_taps.tcl > $(BUILD)/eco/inset_taps.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/inset_taps.log; exit 1; }
	@grep -E '^inset_taps: [0-9]' $(BUILD)/eco/inset_taps.log
	$(TIME) $(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@
	cp $(RESULTS)/5_route.sdc $(BUILD)/routed.sdc

$(BUILD)/routed.def: $(BUILD)/routed.odb
	$(call to_def,$<,$@)

# Metal fill and the final database, DEF and netlist, with reports on extracted wires
finish: $(BUILD)/final.def $(BUILD)/final/slow/report.log $(BUILD)/final/fast/report.log

$(BUILD)/final.odb: $(BUILD)/routed.odb
	rm -f $(RESULTS)/6_* $(LOGS)/6_*
	$(TIME) $(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(RESULTS)/6_final.odb $@
	cp $(RESULTS)/6_final.sdc $(BUILD)/final.sdc
	cp $(RESULTS)/6_final.v $(BUILD)/final.v

$(BUILD)/final.def: $(BUILD)/final.odb
	cp $(RESULTS)/6_final.def $@

# GDS, with the fill mapped to the fill layers
gds: $(BUILD)/final.gds

$(VIEWS)/sky130hd.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	@mkdir -p $(dir $@)
	sed -e "s/layer_map(/layer_map('met1.FILL : 36\/28';'met2.FILL : 41\/28';'met3.FILL : 34\/28';'met4.FILL : 51\/28';'met5.FILL : 59\/28';/" $< > $@

$(BUILD)/final.gds: $(BUILD)/final.def $(VIEWS)/sky130hd.lyt
	$(TIME) $(FLOW) KLAYOUT_TECH_FILE=$(ROOT)/$(VIEWS)/sky130hd.lyt do-gds
	cp $(RESULTS)/6_final.gds $@

# Reports of each stage at the slow corner (setup) and the fast one (hold)
$(BUILD)/cts/%/report.log: $(BUILD)/cts.odb $(call stamped,flow/report_stage.tcl)
	@mkdir -p $(dir $@)
	CORNER=$* WIRES=placement STAGE=cts $(call stage_report,$(ROOT)/$<,$(ROOT)/$(dir $@),$(if $(filter fast,$*),$(FAST_LIBS),$(SLOW_LIBS)),$(ROOT)/$(SDC),flow/report_stage.tcl)
	@cat $(dir $@)summary.txt

$(BUILD)/grt/%/report.log: $(BUILD)/grt.odb $(call stamped,flow/report_stage.tcl)
	@mkdir -p $(dir $@)
	CORNER=$* WIRES=global_route STAGE=grt $(call stage_report,$(ROOT)/$<,$(ROOT)/$(dir $@),$(if $(filter fast,$*),$(FAST_LIBS),$(SLOW_LIBS)),$(ROOT)/$(SDC),flow/report_stage.tcl)
	@cat $(dir $@)summary.txt

$(BUILD)/final/%/report.log: $(BUILD)/final.odb $(call stamped,flow/report_stage.tcl)
	@mkdir -p $(dir $@)
	CORNER=$* WIRES=extracted STAGE=final SPEF=$(RESULTS)/6_final.spef $(call stage_report,$(ROOT)/$<,$(ROOT)/$(dir $@),$(if $(filter fast,$*),$(FAST_LIBS),$(SLOW_LIBS)),$(ROOT)/$(SDC),flow/report_stage.tcl)
	@cat $(dir $@)summary.txt

clean-flow:
	rm -rf $(FLOW_WORK) $(BUILD)/floorplan.* $(BUILD)/placed.* $(BUILD)/placed $(BUILD)/images \
	    $(BUILD)/cts* $(BUILD)/grt* $(BUILD)/routed.* $(BUILD)/final* $(BUILD)/scan_chains.txt
