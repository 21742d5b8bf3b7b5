# Hand-off views of the final layout for the chip's integration

VIEWS_DIR ?= $(BUILD)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_MODEL_MODE = func
# Corner at which each mode's constraints are resolved, the setup corner of the stage reports
VIEW_SDC_CORNER = ss_100C_1v60
VIEW_OBSTRUCTIONS = met1 met2 met3 met4 met5
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ace_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ace_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/ace_$(mode).sdc)
VIEW_FILES = $(VIEWS_DIR)/ace.gds $(VIEWS_DIR)/ace.lef $(VIEWS_DIR)/ace.v $(VIEWS_DIR)/ace_power.v \
             $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

.PHONY: views views-bad

# Every view is written afresh from the final layout and sign-off's parasitics. No view names a layout
# file as a prerequisite, so that the views never start the flow: a missing file fails instead.
views: $(VIEW_FILES) $(SRAM_LEFS)
	python3 scripts/views.py readme --dir $(VIEWS_DIR) --database $(BUILD)/final.odb \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --model-mode $(VIEW_MODEL_MODE)
	python3 scripts/views.py check --dir $(VIEWS_DIR) --layout $(FINAL_DEF) --constraints constraints \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --model-mode $(VIEW_MODEL_MODE) --spef-dir $(SPEF_DIR) \
	    $(addprefix --sram-lef ,$(SRAM_LEFS)) --obstruction-layers $(VIEW_OBSTRUCTIONS)
	@ls -l $(VIEW_FILES) $(VIEWS_DIR)/README.txt

# A layout file that the flow has not written
define view_input
	@test -s $(1) || { echo "views: $(1) is missing or empty, make signoff builds it"; exit 1; }
endef

# A file made from the final DEF, which an older layout left behind
define view_newer
	@test ! $(FINAL_DEF) -nt $(1) || { echo "views: $(1) is older than $(FINAL_DEF)"; exit 1; }
endef

# One session of static timing on the final layout: corner, environment, log
define view_timing
	DB=$(BUILD)/final.odb LIBS='$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)' SPEF=$(VIEWS_DIR)/ace_$(1).spef \
	CORNER=$(1) $(2) $(ROUTER) flow/views_timing.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

$(VIEWS_DIR)/ace.gds: FORCE
	$(call view_input,$(BUILD)/final.gds)
	$(call view_newer,$(BUILD)/final.gds)
	@mkdir -p $(dir $@)
	cp $(BUILD)/final.gds $@

$(VIEWS_DIR)/ace.v: FORCE
	$(call view_input,$(BUILD)/final.v)
	@mkdir -p $(dir $@)
	cp $(BUILD)/final.v $@

$(VIEWS_DIR)/ace.lef $(VIEWS_DIR)/ace_power.v &: FORCE
	$(call view_input,$(BUILD)/final.odb)
	@mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS_DIR)/ace.lef $(VIEWS_DIR)/ace_power.v
	DB=$(BUILD)/final.odb LEF=$(VIEWS_DIR)/ace.lef POWER_NETLIST=$(VIEWS_DIR)/ace_power.v \
	    $(ROUTER) flow/views_layout.tcl > $(VIEWS_LOGS)/layout.log 2>&1 || { tail -20 $(VIEWS_LOGS)/layout.log; exit 1; }

$(VIEW_SPEFS): $(VIEWS_DIR)/ace_%.spef: FORCE
	$(call view_input,$(SPEF_DIR)/$*.spef)
	$(call view_newer,$(SPEF_DIR)/$*.spef)
	@mkdir -p $(dir $@)
	cp $(SPEF_DIR)/$*.spef $@

# Timing model of each corner. The constraints lose their set_driving_cell lines first, since the model
# would count the driver of each clock port into every arc, and the top drives the ports itself.
$(VIEW_LIBS): $(VIEWS_DIR)/ace_%.lib: $(VIEWS_DIR)/ace_%.spef $(SRAM_LIBS) FORCE
	$(call view_input,$(BUILD)/final.odb)
	@mkdir -p $(VIEWS_LOGS)
	rm -f $@
	grep -v '^set_driving_cell' constraints/$(VIEW_MODEL_MODE).sdc > $(VIEWS_LOGS)/model_$*.sdc
	$(call view_timing,$*,MODE=$(VIEW_MODEL_MODE) SDC=$(VIEWS_LOGS)/model_$*.sdc MODEL=$@,$(VIEWS_LOGS)/model_$*.log)

# Constraints of each mode as static timing holds them, with the reasons of constraints/ over the
# exceptions, then read back in a fresh session for its warnings and worst slacks
$(VIEW_SDCS): $(VIEWS_DIR)/ace_%.sdc: $(VIEWS_DIR)/ace_$(VIEW_SDC_CORNER).spef $(SRAM_LIBS) FORCE
	$(call view_input,$(BUILD)/final.odb)
	@mkdir -p $(VIEWS_LOGS)
	rm -f $@ $(VIEWS_LOGS)/$*.*
	$(call view_timing,$(VIEW_SDC_CORNER),MODE=$* SDC=constraints/$*.sdc CONSTRAINTS=$(VIEWS_LOGS)/$*.written.sdc \
	    SLACKS=$(VIEWS_LOGS)/$*.slacks.txt,$(VIEWS_LOGS)/$*.log)
	python3 scripts/views.py sdc --written $(VIEWS_LOGS)/$*.written.sdc --source constraints/$*.sdc --mode $* \
	    --corner $(VIEW_SDC_CORNER) --output $@
	$(call view_timing,$(VIEW_SDC_CORNER),MODE=readback SDC=$@ SLACKS=$(VIEWS_LOGS)/$*.readback.txt,$(VIEWS_LOGS)/$*.readback.log)

# The check must fail on a copy of the views with a miss planted in each kind
views-bad: $(SRAM_LEFS)
	python3 scripts/views.py plant --good $(VIEWS_DIR) --bad $(CHECKS)/bad/views
	scripts/expect_fail.sh $(CHECKS)/bad/views.log tests/cases/views_bad/expected.txt \
	    python3 scripts/views.py check --dir $(CHECKS)/bad/views --layout $(FINAL_DEF) --constraints constraints \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --model-mode $(VIEW_MODEL_MODE) --spef-dir $(SPEF_DIR) \
	    $(addprefix --sram-lef ,$(SRAM_LEFS)) --obstruction-layers $(VIEW_OBSTRUCTIONS)
