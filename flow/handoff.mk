# Hand-off documents generated from the final layout

# Run and commit that made the layout, named on the first line of each generated page
RUN ?=
COMMIT ?= $(shell git rev-parse --short HEAD)
FINAL_DEF ?= $(BUILD)/final.def
CHECKS ?= build/checks

.PHONY: pin-order pin-order-bad

# Pin order of every edge
pin-order:
	python3 scripts/pin_order.py --def $(FINAL_DEF) --run '$(RUN)' --commit '$(COMMIT)' --output doc/pin_order.rst

# The pin order must refuse a DEF with a pin off the edges, an unplaced pin and an item it does not read
pin-order-bad:
	scripts/expect_fail.sh $(CHECKS)/bad/pin_order.log tests/cases/pin_order_bad/expected.txt \
	    python3 scripts/pin_order.py --def tests/cases/pin_order_bad/bad.def --run bad-case --commit none \
	    --output $(CHECKS)/bad/pin_order.rst
