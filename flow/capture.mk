# Capture flops against their pins: the placed design, the final one with its port buffers, and the
# bad case that must fail

.PHONY: capture-check capture-check-final capture-check-bad

capture-check: $(BUILD)/placed.def
	python3 scripts/check_capture.py --def $(BUILD)/placed.def --lef $(CELL_LEF) --lef-dir $(SRAM_KIT)/lef

# The port buffers go in after the clock tree, so only the final layout shows them. Like the other own
# checks it never starts the flow, and a missing layout fails it.
capture-check-final:
	@test -s $(FINAL_DEF) || { echo "capture-check-final: $(FINAL_DEF) is missing"; exit 1; }
	python3 scripts/check_capture.py --def $(FINAL_DEF) --lef $(CELL_LEF) --lef-dir $(SRAM_KIT)/lef

capture-check-bad:
	scripts/expect_fail.sh $(CHECKS)/bad/capture.log tests/cases/capture_bad/expected.txt \
	    python3 scripts/check_capture.py --def tests/cases/capture_bad/bad.def --lef $(CELL_LEF)
