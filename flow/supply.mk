# Supply feed points of the IR-drop check, from the supply pins of a layout after the grid
SUPPLY_DEF ?= $(BUILD)/final.def
SUPPLY_CONFIG ?= signoff/ace.toml
SUPPLY_WORK = build/supply

.PHONY: supply-points supply-points-bad

# Run after a floorplan that moves the die or the met5 straps. The configuration is replaced only once
# sign-off reads the new one.
supply-points:
	@mkdir -p $(SUPPLY_WORK)
	python3 scripts/supply_points.py --def $(SUPPLY_DEF) --config $(SUPPLY_CONFIG) --output $(SUPPLY_WORK)/ace.toml
	signoff validate $(SUPPLY_WORK)/ace.toml
	cp $(SUPPLY_WORK)/ace.toml $(SUPPLY_CONFIG)

supply-points-bad:
	@rm -f $(SUPPLY_WORK)/bad/ace.toml
	scripts/expect_fail.sh $(SUPPLY_WORK)/bad/supply_points.log tests/cases/supply_bad/expected.txt \
	    python3 scripts/supply_points.py --def tests/cases/supply_bad/bad.def --config $(SUPPLY_CONFIG) \
	    --output $(SUPPLY_WORK)/bad/ace.toml
	@test ! -e $(SUPPLY_WORK)/bad/ace.toml || { echo "supply-points-bad: the configuration was written"; exit 1; }
