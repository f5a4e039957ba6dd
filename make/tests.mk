# Own test scripts: reset check, scan shift and MBIST on netlists

include tools/sim.mk

TESTS_OUT := $(BUILD)/tests
test-env = SIM_RTL='$(SIM_RTL)' SIM_NETLIST='$(SIM_NETLIST)'

# Netlist stage of the scan and MBIST runs: final once the layout has one
NETLIST_STAGE ?= final
MBIST_STAGE ?= final

.PHONY: reset-xcheck scan-shift-quad scan-shift-top mbist-netlist mbist-mask vt-share tests

# Four-state reset check of the RTL
reset-xcheck:
	$(test-env) python3 tests/reset_xcheck/run.py --out $(TESTS_OUT)/reset_xcheck

# Scan shift through every chain of a stitched netlist
scan-shift-quad:
	$(test-env) python3 tests/scan_shift/run.py --level quad --stage $(NETLIST_STAGE) \
	    --out $(TESTS_OUT)/scan_shift
scan-shift-top:
	$(test-env) python3 tests/scan_shift/run.py --level top --stage $(NETLIST_STAGE) \
	    --out $(TESTS_OUT)/scan_shift

# MBIST through the TAP on the top and partition netlists
mbist-netlist:
	$(test-env) python3 tests/mbist_netlist/run.py --stage $(MBIST_STAGE) --out $(TESTS_OUT)/mbist_netlist

# Partition MBIST against a macro with a stuck write-mask bit
mbist-mask:
	$(test-env) python3 tests/mbist_mask/run.py --out $(TESTS_OUT)/mbist_mask

# SLVT share of each level's netlist
vt-share:
	python3 tests/vt_share/run.py $(BUILD)/quad/$(NETLIST_STAGE).v $(BUILD)/top/$(NETLIST_STAGE).v

tests: reset-xcheck mbist-netlist mbist-mask vt-share scan-shift-quad scan-shift-top
