# Metal-only ECO of the routed top

ECO_BASE ?= $(BUILD)/top
ECO_LIST ?=
ECO_BUILD ?= $(BUILD)/eco/$(basename $(notdir $(ECO_LIST)))
ECO_CHECKS ?= frozen,slack,electrical
ECO_SIGNOFF_OUT ?= $(ECO_BUILD)/signoff

.PHONY: eco eco-signoff eco-case

# Apply the change list to a copy of the base's routes, then merge the GDS
eco:
	@test -n "$(ECO_LIST)" || { echo "eco: give ECO_LIST, a change list"; exit 1; }
	@test "$(abspath $(ECO_BUILD))" != "$(abspath $(ECO_BASE))" || { echo "eco: ECO_BUILD must differ from ECO_BASE"; exit 1; }
	@echo "eco: $(ECO_LIST) on $(ECO_BASE)/final.odb into $(ECO_BUILD)"
	$(call run-eco,$(ECO_BASE),$(ECO_LIST),$(ECO_BUILD))
	$(PYTHON_EXE) flow/gds.py --design $(top.design) --def $(ECO_BUILD)/final.def \
	    --tech $(ASAP7)/KLayout/asap7.lyt \
	    --lefs "$(CELL_LEFS) $(call macro-lefs,top) $(top.block_lefs)" \
	    --cells "$(GDS_CELLS) $(top.block_gds)" --allow-empty 'fake.*' \
	    --out $(ECO_BUILD)/final.gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -30 $(ECO_BUILD)/gds.log; exit 1; }
	grep -E "^result" $(ECO_BUILD)/gds.log

# Judge the ECO against its base: the frozen base layers, pins and outline,
# and the timing checks
eco-signoff:
	signoff run signoff/blackcap_mdc.eco.toml -D layout=$(ECO_BUILD) -D base=$(ECO_BASE) \
	    --only $(ECO_CHECKS) --out $(ECO_SIGNOFF_OUT) -j $(THREADS)

# The stage must refuse a change list with an unknown cell and a pin that
# is neither a spare's nor a tie's, before it changes anything
eco.case_log := $(BUILD)/eco/bad_names.log
eco-case:
	@mkdir -p $(BUILD)/eco
	@echo "eco-case: tests/cases/eco_bad_names.eco on $(ECO_BASE), log in $(eco.case_log)"
	if $(MAKE) --no-print-directory eco ECO_LIST=tests/cases/eco_bad_names.eco ECO_BUILD=$(BUILD)/eco/bad_names \
	    > $(eco.case_log) 2>&1; then \
	    echo "FAIL  eco-case: the stage took tests/cases/eco_bad_names.eco"; exit 1; fi
	grep -E "^FAIL eco" $(eco.case_log)
	if grep -q "no cell named" $(eco.case_log) && grep -q "is not a spare's or a revision tie's pin" $(eco.case_log) \
	    && test ! -e $(BUILD)/eco/bad_names/final.odb; then \
	    echo "pass  eco-case: the stage refused the bad change list and wrote nothing"; \
	else echo "FAIL  eco-case: the stage failed without naming both faults"; exit 1; fi
