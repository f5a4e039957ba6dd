# Own test scripts: reset check, scan shift and MBIST on netlists

include tools/sim.mk

TESTS_OUT := $(BUILD)/tests
test-env = SIM_RTL='$(SIM_RTL)' SIM_NETLIST='$(SIM_NETLIST)'

# Netlist stage of the scan and MBIST runs: final once the layout has one
NETLIST_STAGE ?= final
MBIST_STAGE ?= final

.PHONY: reset-xcheck scan-shift-quad scan-shift-top mbist-netlist mbist-mask vt-share tests
.PHONY: link-status-netlist link-status-netlist-case
.PHONY: sram-gates sram-gates-cases sram-gate-clocks
.PHONY: revision-ties revision-ties-case spares-report spares-case
.PHONY: eco-review eco-review-cases eco-review-database eco-review-database-case
.PHONY: eco-base-compare eco-base-compare-case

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

# LINK_STATUS clear, its meeting with a bad-tag response, and the ID on the
# top and partition netlists
LINK_STATUS_TOP ?= $(BUILD)/top/final.v
LINK_STATUS_QUAD ?= $(BUILD)/quad/final.v
link-status-netlist:
	$(test-env) python3 tests/link_status_netlist/run.py --top $(LINK_STATUS_TOP) --quad $(LINK_STATUS_QUAD) \
	    --out $(TESTS_OUT)/link_status_netlist

# The same bench on a top netlist without the clear, such as release 1.3's
# final netlist: it must fail
LINK_STATUS_BAD_TOP ?=
link-status-netlist-case:
	@test -n "$(LINK_STATUS_BAD_TOP)" || { echo "FAIL  link-status-netlist-case: give LINK_STATUS_BAD_TOP"; exit 1; }
	$(test-env) python3 tests/link_status_netlist/run.py --top $(LINK_STATUS_BAD_TOP) --quad $(LINK_STATUS_QUAD) \
	    --out $(TESTS_OUT)/link_status_netlist --name case --expect-fail

# Partition MBIST against a macro with a stuck write-mask bit
mbist-mask:
	$(test-env) python3 tests/mbist_mask/run.py --out $(TESTS_OUT)/mbist_mask

# SLVT share of each level's netlist
vt-share:
	python3 tests/vt_share/run.py $(BUILD)/quad/$(NETLIST_STAGE).v $(BUILD)/top/$(NETLIST_STAGE).v

# Clock gate of every SRAM clock pin in each level's netlist. The Liberty
# files give the pin directions of the macros and of the top's partitions.
sram-gates.netlists = $(BUILD)/quad/$(NETLIST_STAGE).v $(BUILD)/top/$(NETLIST_STAGE).v
sram-gates.options = $(foreach lib,$(call macro-libs,top) $(top.block_libs),--liberty $(lib))
sram-gates:
	python3 tests/sram_gates/run.py $(sram-gates.options) $(sram-gates.netlists)

# Clocks at the SRAM gates of the partition netlist in each mode, one timer
# session for each mode and a last one that joins their tables. Every mode
# runs even when one fails.
SRAM_GATE_CLOCKS := $(TESTS_OUT)/sram_gate_clocks
gate-clocks-env = GATE_CLOCKS_NETLIST=$(BUILD)/quad/$(NETLIST_STAGE).v GATE_CLOCKS_DESIGN=$(quad.design) \
    GATE_CLOCKS_LIBS="$(SS_CELL_LIBS) $(call macro-libs,quad)" GATE_CLOCKS_LEFS="$(CELL_LEFS) $(call macro-lefs,quad)" \
    GATE_CLOCKS_OUT=$(1) GATE_CLOCKS_SDC_DIR=$(2) GATE_CLOCKS_MODES="$(3)"
define gate-clocks
{ rm -rf $(1)/*.csv $(1)/*.log; mkdir -p $(1); status=0; \
for mode in $(3); do \
    echo "sram-gate-clocks $$mode: log in $(1)/$$mode.log"; \
    $(gate-clocks-env) GATE_CLOCKS_MODE=$$mode openroad -threads $(THREADS) -no_splash -exit \
        tests/sram_gates/gate_clocks.tcl > $(1)/$$mode.log 2>&1 || status=1; \
    grep -E "^(FAIL|result)" $(1)/$$mode.log || true; \
done; \
$(gate-clocks-env) GATE_CLOCKS_MODE= openroad -threads 1 -no_splash -exit tests/sram_gates/gate_clocks.tcl \
    || status=1; \
test $$status = 0; }
endef
sram-gate-clocks:
	$(call gate-clocks,$(SRAM_GATE_CLOCKS),constraints/$(quad.design),func capture mbist shift)

# Both checks on bad inputs, each of which they must fail: edited copies of
# the netlists, and constraints that let both clocks reach the fabric-side
# SRAM gates
sram-gates-cases:
	python3 tests/sram_gates/run.py $(sram-gates.options) $(sram-gates.netlists) \
	    $(foreach case,$(sort $(wildcard tests/cases/sram_gates_*.edit)),--bad-input $(case))
	rm -rf $(SRAM_GATE_CLOCKS)/case && mkdir -p $(SRAM_GATE_CLOCKS)/case/sdc
	cp constraints/$(quad.design)/*.sdc $(SRAM_GATE_CLOCKS)/case/sdc/
	patch -s -p3 -d $(SRAM_GATE_CLOCKS)/case/sdc < tests/cases/sram_gate_clocks_both_clocks.patch
	if $(call gate-clocks,$(SRAM_GATE_CLOCKS)/case,$(SRAM_GATE_CLOCKS)/case/sdc,func); then \
	    echo "FAIL  sram-gate-clocks passed the patched constraints"; exit 1; \
	else echo "pass  sram-gate-clocks failed on the patched constraints, as it must"; fi

# Tie cells of the revision field in the top's netlist, each bit's pair side
# by side in the layout
revision-ties:
	python3 scripts/revision_ties.py --netlist $(BUILD)/top/$(NETLIST_STAGE).v \
	    --def $(BUILD)/top/$(NETLIST_STAGE).def --max-distance 5.0

# The same check on a netlist of RTL whose revision is a plain constant,
# which synthesis folds into the logic: it must fail
folded := $(BUILD)/folded
folded.rtl = $(patsubst rtl/%,$(folded)/rtl/%,$(top.rtl))
folded.blackboxes = $(top.blackboxes)
folded.block_libs = $(top.block_libs)
folded.block_lefs = $(top.block_lefs)
folded.macros = $(top.macros)
$(folded)/synth.v: tests/cases/revision_folded.patch $(top.rtl) $(top.block_libs) tools/synth.tcl
	rm -rf $(folded) && mkdir -p $(folded) && cp -r rtl $(folded)/rtl
	patch -s -p1 -d $(folded) < tests/cases/revision_folded.patch
	$(call run-synth,folded,$(top.design))
revision-ties-case: $(folded)/synth.v
	if python3 scripts/revision_ties.py --netlist $<; then \
	    echo "FAIL  revision-ties passed a netlist with the revision folded"; exit 1; \
	else echo "pass  revision-ties failed on the folded netlist, as it must"; fi

# Change lists applied to the top. The spares that they use must be exactly
# those in use, connected as they say. The top is laid out from its RTL, so
# none applies and every spare must be unused.
ECO_LISTS ?=

# Spare groups of the placed top: mix, ties, clock and chain pins, area and
# the largest distance from a top cell to a group
spares.options = --lefs "$(CELL_LEFS)" --def $(BUILD)/top/$(NETLIST_STAGE).def --netlist $(BUILD)/top/$(NETLIST_STAGE).v \
    --eco-lists $(ECO_LISTS)
spares.cases = tests/cases/spares_repaired.edit tests/cases/spares_unlisted.edit
spares-report:
	python3 scripts/spares_report.py $(spares.options)
spares-case:
	status=0; for case in $(spares.cases); do \
	    echo "spares-report case $$case"; \
	    if python3 scripts/spares_report.py $(spares.options) --edit $$case; then \
	        echo "FAIL  spares-report passed $$case"; status=1; \
	    else echo "pass  spares-report failed on $$case, as it must"; fi; \
	done; test $$status = 0

# Spare cells and revision field of the top: netlist, layout and a bench of
# reset, MBIST, TAP, register port and scan on the gate netlist. The revision
# is the RTL's unless ECO_REVISION gives another, as for a kept base.
ECO_CHAINS ?= flow/chains/$(top.design).chains
ECO_REVISION ?=
eco-review.options = --lefs "$(CELL_LEFS) $(call macro-lefs,top) $(top.block_lefs)" \
    --netlist $(BUILD)/top/$(NETLIST_STAGE).v --quad-netlist $(BUILD)/quad/$(NETLIST_STAGE).v \
    --def $(BUILD)/top/$(NETLIST_STAGE).def --chains $(ECO_CHAINS) --out $(TESTS_OUT)/eco_review \
    --eco-lists $(ECO_LISTS) $(if $(ECO_REVISION),--revision $(ECO_REVISION))
eco-review:
	$(test-env) python3 tests/eco_review/run.py $(eco-review.options) $(if $(ECO_CASE),--edit $(ECO_CASE))

# Each edited netlist or layout must end every check that its file names as
# the file says. Every case runs even when one fails.
eco-review-cases:
	status=0; for case in $(sort $(wildcard tests/cases/eco_*.edit)); do \
	    echo "eco-review case $$case"; \
	    $(test-env) python3 tests/eco_review/run.py $(eco-review.options) --edit $$case || status=1; \
	done; test $$status = 0

# Marks, places and power of the spare and revision cells in the top's
# database, at TT from its extracted routes
eco-database.env = ECO_DB=$(BUILD)/top/$(NETLIST_STAGE).odb ECO_SPEF=$(BUILD)/top/$(NETLIST_STAGE)_TT.spef \
    ECO_LIBS="$(call corner-libs,TT) $(call macro-libs,top) $(views)/mdc_quadrant_TT.lib"
eco-database.case = tests/cases/spares_db_unmarked.edit
eco-review-database:
	mkdir -p $(TESTS_OUT)/eco_review
	$(eco-database.env) $(call run-database-script,tests/eco_review/spares_db.tcl) \
	    > $(TESTS_OUT)/eco_review/database.log 2>&1
	python3 tests/eco_review/database.py $(TESTS_OUT)/eco_review/database.log
eco-review-database-case:
	mkdir -p $(TESTS_OUT)/eco_review
	ECO_DB=$(BUILD)/top/$(NETLIST_STAGE).odb ECO_UNMARK="$$(sed -n 's/^unmark //p' $(eco-database.case))" \
	    $(call run-database-script,tests/eco_review/spares_db.tcl) > $(TESTS_OUT)/eco_review/database_case.log 2>&1
	python3 tests/eco_review/database.py $(TESTS_OUT)/eco_review/database_case.log --edit $(eco-database.case)

# Spare and revision cells of this build against a kept base, such as the
# release database that a metal-only change starts from
ECO_REFERENCE ?=
eco-base-compare:
	@test -n "$(ECO_REFERENCE)" || { echo "FAIL  eco-base-compare: give ECO_REFERENCE"; exit 1; }
	python3 tests/eco_review/compare.py --lefs "$(CELL_LEFS) $(call macro-lefs,top) $(top.block_lefs)" \
	    --reference-netlist $(ECO_REFERENCE)/$(NETLIST_STAGE).v --reference-def $(ECO_REFERENCE)/$(NETLIST_STAGE).def \
	    --netlist $(BUILD)/top/$(NETLIST_STAGE).v --def $(BUILD)/top/$(NETLIST_STAGE).def
eco-base-compare-case:
	if python3 tests/eco_review/compare.py --lefs "$(CELL_LEFS) $(call macro-lefs,top) $(top.block_lefs)" \
	    --reference-netlist $(BUILD)/top/$(NETLIST_STAGE).v --reference-def $(BUILD)/top/$(NETLIST_STAGE).def \
	    --netlist $(BUILD)/top/$(NETLIST_STAGE).v --def $(BUILD)/top/$(NETLIST_STAGE).def \
	    --edit tests/cases/eco_revision_pair_apart.edit; then \
	    echo "FAIL  eco-base-compare passed a build with a revision tie moved"; exit 1; \
	else echo "pass  eco-base-compare failed on a build with a revision tie moved, as it must"; fi

tests: reset-xcheck mbist-netlist link-status-netlist mbist-mask vt-share scan-shift-quad scan-shift-top \
    sram-gates revision-ties spares-report eco-review eco-review-database
