# Capture flops against their pins: the placed design, and the bad case that must fail

.PHONY: capture-check capture-check-bad

capture-check: $(BUILD)/placed.def
	python3 scripts/check_capture.py --def $(BUILD)/placed.def --lef $(CELL_LEF) --lef-dir $(SRAM_KIT)/lef

capture-check-bad:
	scripts/expect_fail.sh $(CHECKS)/bad/capture.log tests/cases/capture_bad/expected.txt \
	    python3 scripts/check_capture.py --def tests/cases/capture_bad/bad.def --lef $(CELL_LEF)
