# Equivalence of the flow's last netlist with the RTL, by a reference from gatesyn and two proofs by eqcheck
# The Makefile sets RTL_FILES, SDC, NETLIST, BUILD and SRAM_LIBS first, and flow.mk the synthesis settings.

EQUIV_NETLIST ?= $(BUILD)/final.v
EQUIV_OUT ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900

# Synthesis run again as the flow runs it, for its stages
EQUIV_SYNTH = SYNTH_TOP=ace SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=/opt/signoff \
              SYNTH_LIBS='$(SYNTH_LIB) $(SRAM_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)'

# Functional mode: scan_en and test_mode low. The scan outputs come from the chains, which the RTL lacks.
EQUIV = env $(EQUIV_SYNTH) python3 tools/equiv.py --netlist $(EQUIV_NETLIST) --synth-netlist $(NETLIST) \
        $(addprefix --lib ,$(SYNTH_LIB) $(SRAM_LIBS)) \
        --hold scan_en=0 --hold test_mode=0 --remove-port scan_out \
        --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

.PHONY: equiv equiv-bad

# The netlist is no prerequisite, so that the check never starts the flow. A missing netlist fails it.
equiv: $(SRAM_LIBS) $(SRAM_LEFS)
	@[ "$$(xargs 2>/dev/null < $(BUILD)/rtl_files.txt)" = "$$(echo $(RTL_FILES) | xargs)" ] \
	    || echo "note: $(EQUIV_NETLIST) was synthesized from another RTL list than RTL_FILES ($(BUILD)/rtl_files.txt)"
	$(TIME) $(EQUIV) --out $(EQUIV_OUT) $(RTL_FILES)

# One trk_out bit inverted in a copy of the RTL must come out as the only difference
equiv-bad: $(SRAM_LIBS) $(SRAM_LEFS)
	scripts/expect_fail.sh $(EQUIV_OUT)_bad/equiv.log tests/cases/equiv_bad/expected.txt \
	    $(EQUIV) --out $(EQUIV_OUT)_bad --patch tests/cases/equiv_bad/rtl.patch $(RTL_FILES)
