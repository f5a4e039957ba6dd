# Hand-off views of both routed levels

HANDOFF := $(BUILD)/handoff
handoff.work := $(HANDOFF)/work
handoff.levels := quad top
handoff.quad.design := mdc_quadrant
handoff.top.design := blackcap_mdc
handoff.corners := SS TT FF
handoff.modes := func shift capture mbist

# The top reads the partition through the partition's own hand-off views
handoff.quad := $(HANDOFF)/mdc_quadrant
handoff.top := $(HANDOFF)/blackcap_mdc
handoff.quad.block_lefs :=
handoff.quad.block_libs :=
handoff.top.block_lefs := $(handoff.quad)/mdc_quadrant.lef
handoff.top.block_libs := $(handoff.quad)/mdc_quadrant_%.lib

# Note what made each file, for the manifest
handoff-record = python3 scripts/handoff_manifest.py record --handoff $(HANDOFF) --rule "$(1)" $(2)

.PHONY: handoff

# Copies of the final files
# The copy is taken first, and every view comes from it, so that a level
# rebuilt meanwhile never mixes into one hand-off. The record changes only
# when a copied file does, and it holds back the views until then.
handoff.copies := final.odb final.def final.v final_SS.spef final_TT.spef final_FF.spef final.gds
# Keep the record when a copy fails, or every view would be made again
.PRECIOUS: $(handoff.work)/%.snapshot
$(handoff.work)/%.snapshot: scripts/handoff_snapshot.py FORCE
	python3 scripts/handoff_snapshot.py --source $(BUILD)/$* --design $(handoff.$*.design) \
	    --out $(handoff.$*) --record $@
	$(call handoff-record,make handoff: scripts/handoff_snapshot.py copy of $(BUILD)/$*/,\
	    $(addprefix $(handoff.$*)/,$(handoff.copies)))

# Constraints, copied as the timing read them
handoff.sdc := $(wildcard constraints/mdc_quadrant/*.sdc constraints/blackcap_mdc/*.sdc) \
    constraints/flat/blackcap_mdc.sdc
$(HANDOFF)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@
	$(call handoff-record,make handoff: copy of $<,$@)
# The copies of ports.sdc take the mean clock arrival from the project's own
# procedure, copied beside them, in place of the sign-off command's sdc.tcl,
# which a user of the hand-off does not have
$(HANDOFF)/constraints/mean_arrival.tcl: constraints/mean_arrival.tcl
	mkdir -p $(@D)
	cp $< $@
	$(call handoff-record,make handoff: copy of $<,$@)
$(HANDOFF)/constraints/%/ports.sdc: constraints/%/ports.sdc $(HANDOFF)/constraints/mean_arrival.tcl
	mkdir -p $(@D)
	sed 's|^source /opt/signoff/sdc.tcl$$|source [file dirname [info script]]/../mean_arrival.tcl|' $< > $@
	$(call handoff-record,make handoff: copy of $< with ../mean_arrival.tcl for /opt/signoff/sdc.tcl,$@)
handoff.sdc_copies := $(addprefix $(HANDOFF)/,$(handoff.sdc)) $(HANDOFF)/constraints/mean_arrival.tcl

$(HANDOFF)/constraints/timing_use.csv: make/handoff.mk
	mkdir -p $(@D)
	printf '%s\n' \
	    'file,read_by' \
	    'mdc_quadrant/MODE.sdc,"mdc_quadrant layout stages and its routed timing at SS, TT and FF; func also its Liberty views, without driving cells"' \
	    'blackcap_mdc/MODE.sdc,"blackcap_mdc layout stages and routed timing with mdc_quadrant as a Liberty block; also flat timing, read first"' \
	    'flat/blackcap_mdc.sdc,"flat timing of blackcap_mdc with the partition netlists, read after the mode file"' \
	    'DESIGN/clocks.sdc ports.sdc crossings.sdc,"sourced by each mode file; ports.sdc sources ../mean_arrival.tcl for the port budgets"' \
	    'mean_arrival.tcl,"sourced by the copies of ports.sdc; the flow and sign-off source /opt/signoff/sdc.tcl there instead"' \
	    'DESIGN/sdc/DESIGN_MODE.sdc,"written by write_sdc after the mode file was read on final.v with final_SS.spef at SS"' \
	    > $@
	$(call handoff-record,make handoff: timing_use.csv rule in make/handoff.mk,$@)

# Views of each level, one session for each corner, the LEF with SS
define handoff-view-rules
handoff.$(1).view_inputs := $(handoff.work)/$(1).snapshot flow/handoff_views.tcl flow/common.tcl \
    flow/$(handoff.$(1).design).cfg.tcl $(filter $(HANDOFF)/constraints/$(handoff.$(1).design)/%,$(handoff.sdc_copies)) \
    $(handoff.$(1).block_lefs)
$(handoff.$(1))/$(handoff.$(1).design).lef $(handoff.$(1))/$(handoff.$(1).design)_SS.lib &: \
    $$(handoff.$(1).view_inputs) $(subst %,SS,$(handoff.$(1).block_libs))
	$$(call run-handoff-views,$(1),$(handoff.$(1).design),SS)
	$$(call handoff-record,make handoff: flow/handoff_views.tcl at SS,\
	    $(handoff.$(1))/$(handoff.$(1).design).lef $(handoff.$(1))/$(handoff.$(1).design)_SS.lib)
endef
define handoff-corner-rules
$(handoff.$(1))/$(handoff.$(1).design)_$(2).lib: $$(handoff.$(1).view_inputs) $(subst %,$(2),$(handoff.$(1).block_libs))
	$$(call run-handoff-views,$(1),$(handoff.$(1).design),$(2))
	$$(call handoff-record,make handoff: flow/handoff_views.tcl at $(2),$$@)
endef
$(foreach level,$(handoff.levels),$(eval $(call handoff-view-rules,$(level))) \
    $(foreach corner,TT FF,$(eval $(call handoff-corner-rules,$(level),$(corner)))))
handoff.views := $(foreach level,$(handoff.levels),$(handoff.$(level))/$(handoff.$(level).design).lef \
    $(foreach corner,$(handoff.corners),$(handoff.$(level))/$(handoff.$(level).design)_$(corner).lib))

# Constraint sessions on the final netlists, at SS
handoff.quad.lefs = $(CELL_LEFS) $(call macro-lefs,quad)
handoff.quad.libs = $(SS_CELL_LIBS) $(call macro-libs,quad)
handoff.top.lefs = $(CELL_LEFS) $(call macro-lefs,top) $(handoff.top.block_lefs)
handoff.top.libs = $(SS_CELL_LIBS) $(call macro-libs,top) $(subst %,SS,$(handoff.top.block_libs))
handoff.flat.lefs = $(CELL_LEFS) $(call macro-lefs,top)
handoff.flat.libs = $(SS_CELL_LIBS) $(call macro-libs,top)

# One session: $(1) LEF and Liberty set, $(2) design, $(3) netlists, $(4)
# SPEF or nothing, $(5) constraint files in order, $(6) SDC to write or
# nothing, $(7) log
define run-handoff-sdc
mkdir -p $(handoff.work) $(if $(6),$(dir $(6)))
HANDOFF_LEFS="$(handoff.$(1).lefs)" HANDOFF_LIBS="$(handoff.$(1).libs)" HANDOFF_DESIGN=$(2) \
HANDOFF_NETLISTS="$(3)" HANDOFF_SPEF="$(4)" HANDOFF_SDCS="$(5)" HANDOFF_WRITE="$(6)" \
HANDOFF_HIER=$(if $(filter flat,$(1)),1,0) HANDOFF_DIR=$(HANDOFF) \
openroad -no_splash -exit flow/handoff_sdc.tcl > $(7) 2>&1
endef

# Each mode's copied file read on the level's netlist and written back by
# the timer, then the written file read alone in a new session. A session
# that stops still leaves its log, which the check reads.
define handoff-sdc-rules
$(handoff.$(1))/sdc/$(handoff.$(1).design)_$(2).sdc: $(handoff.work)/$(1).snapshot flow/handoff_sdc.tcl \
    $(filter $(HANDOFF)/constraints/$(handoff.$(1).design)/%,$(handoff.sdc_copies)) $(handoff.$(1).block_lefs) \
    $(subst %,SS,$(handoff.$(1).block_libs))
	$$(call run-handoff-sdc,$(1),$(handoff.$(1).design),$(handoff.$(1))/final.v,$(handoff.$(1))/final_SS.spef,\
	    $(HANDOFF)/constraints/$(handoff.$(1).design)/$(2).sdc,$$@,$(handoff.work)/sdc_$(handoff.$(1).design)_$(2).log) \
	    || { tail -20 $(handoff.work)/sdc_$(handoff.$(1).design)_$(2).log; exit 1; }
	$$(call handoff-record,make handoff: flow/handoff_sdc.tcl write_sdc after $(handoff.$(1).design)/$(2).sdc,$$@)
$(handoff.work)/sdc_$(handoff.$(1).design)_$(2)_written.log: $(handoff.$(1))/sdc/$(handoff.$(1).design)_$(2).sdc
	$$(call run-handoff-sdc,$(1),$(handoff.$(1).design),$(handoff.$(1))/final.v,,$$<,,$$@) || true
endef
$(foreach level,$(handoff.levels),$(foreach mode,$(handoff.modes),$(eval $(call handoff-sdc-rules,$(level),$(mode)))))

# The top's copied files on the flat netlist, as flat timing reads them
$(handoff.work)/sdc_flat_%.log: $(handoff.work)/quad.snapshot $(handoff.work)/top.snapshot flow/handoff_sdc.tcl \
    $(filter $(HANDOFF)/constraints/blackcap_mdc/% $(HANDOFF)/constraints/flat/%,$(handoff.sdc_copies))
	$(call run-handoff-sdc,flat,blackcap_mdc,$(handoff.top)/final.v $(handoff.quad)/final.v,,\
	    $(HANDOFF)/constraints/blackcap_mdc/$*.sdc $(HANDOFF)/constraints/flat/blackcap_mdc.sdc,,$@) || true

handoff.sdc_written := $(foreach level,$(handoff.levels),$(foreach mode,$(handoff.modes),\
    $(handoff.$(level))/sdc/$(handoff.$(level).design)_$(mode).sdc))
handoff.sdc_logs := $(foreach level,$(handoff.levels),$(foreach mode,$(handoff.modes),\
    $(handoff.$(level).design)_$(mode)_copied=$(handoff.work)/sdc_$(handoff.$(level).design)_$(mode).log \
    $(handoff.$(level).design)_$(mode)_written=$(handoff.work)/sdc_$(handoff.$(level).design)_$(mode)_written.log)) \
    $(foreach mode,$(handoff.modes),blackcap_mdc_flat_$(mode)_copied=$(handoff.work)/sdc_flat_$(mode).log)
handoff.sdc_checked := $(foreach level,$(handoff.levels),$(foreach mode,$(handoff.modes),\
    $(handoff.work)/sdc_$(handoff.$(level).design)_$(mode)_written.log)) \
    $(foreach mode,$(handoff.modes),$(handoff.work)/sdc_flat_$(mode).log)
# The constraints may read only the hand-off folder and the kit
handoff.sdc_inside := --inside $(HANDOFF) --inside $(ASAP7)
$(HANDOFF)/checks/sdc.txt: $(handoff.sdc_written) $(handoff.sdc_checked) scripts/handoff_sdc_check.py
	python3 scripts/handoff_sdc_check.py --out $@ $(handoff.sdc_inside) $(handoff.sdc_logs) || [ $$? -eq 1 ]
	$(call handoff-record,make handoff: scripts/handoff_sdc_check.py,$@)

# A bad input of tests/cases, read as a hand-off file by the partition's
# session and judged by the same check, which must reject it:
# make handoff-sdc-case HANDOFF_CASE=handoff_outside_source fails
HANDOFF_CASE ?= handoff_outside_source
.PHONY: handoff-sdc-case
handoff-sdc-case: $(handoff.work)/quad.snapshot flow/handoff_sdc.tcl scripts/handoff_sdc_check.py \
    $(filter $(HANDOFF)/constraints/mdc_quadrant/%,$(handoff.sdc_copies))
	mkdir -p $(handoff.work)/cases
	cp tests/cases/$(HANDOFF_CASE).sdc $(handoff.work)/cases/
	$(call run-handoff-sdc,quad,mdc_quadrant,$(handoff.quad)/final.v,$(handoff.quad)/final_SS.spef,\
	    $(handoff.work)/cases/$(HANDOFF_CASE).sdc,,$(handoff.work)/cases/$(HANDOFF_CASE).log) || true
	python3 scripts/handoff_sdc_check.py --out $(handoff.work)/cases/$(HANDOFF_CASE).txt $(handoff.sdc_inside) \
	    $(HANDOFF_CASE)=$(handoff.work)/cases/$(HANDOFF_CASE).log

# Pin orders and scan chains, checked against the copies
$(HANDOFF)/pins/%.pins: flow/pins/%.pins
	mkdir -p $(@D)
	cp $< $@
	$(call handoff-record,make handoff: copy of $<,$@)
$(HANDOFF)/chains/%.chains: flow/chains/%.chains
	mkdir -p $(@D)
	cp $< $@
	$(call handoff-record,make handoff: copy of $<,$@)
handoff.dft := $(foreach level,$(handoff.levels),$(HANDOFF)/pins/$(handoff.$(level).design).pins \
    $(HANDOFF)/chains/$(handoff.$(level).design).chains)

define handoff-pin-rules
$(handoff.work)/pins_$(handoff.$(1).design).pins: $(handoff.work)/$(1).snapshot flow/pin_order.tcl \
    $(handoff.$(1).block_lefs)
	mkdir -p $(handoff.work)
	PINS_LEFS="$(CELL_LEFS) $(call macro-lefs,$(1)) $(handoff.$(1).block_lefs)" PINS_DEF=$(handoff.$(1))/final.def \
	    PINS_OUT=$$@ openroad -no_splash -exit flow/pin_order.tcl > $(handoff.work)/pins_$(handoff.$(1).design).log 2>&1 \
	    || { tail -20 $(handoff.work)/pins_$(handoff.$(1).design).log; exit 1; }
endef
$(foreach level,$(handoff.levels),$(eval $(call handoff-pin-rules,$(level))))

$(HANDOFF)/checks/dft.txt: $(handoff.dft) $(foreach level,$(handoff.levels),$(handoff.work)/pins_$(handoff.$(level).design).pins) \
    scripts/handoff_check_dft.py
	python3 scripts/handoff_check_dft.py --out $@ \
	    $(foreach level,$(handoff.levels),\
	        --pins $(HANDOFF)/pins/$(handoff.$(level).design).pins $(handoff.work)/pins_$(handoff.$(level).design).pins \
	        --chains $(handoff.$(level).design) $(HANDOFF)/chains/$(handoff.$(level).design).chains $(handoff.$(level))/final.v) \
	    || [ $$? -eq 1 ]
	$(call handoff-record,make handoff: scripts/handoff_check_dft.py,$@)

# Views read back in sta, and clock to output by corner
$(HANDOFF)/checks/views.txt: $(handoff.views) scripts/handoff_check_views.py
	python3 scripts/handoff_check_views.py --handoff $(HANDOFF) --work $(handoff.work)/views_check --out $@ \
	    $(foreach level,$(handoff.levels),$(handoff.$(level).design)) || [ $$? -eq 1 ]
	$(call handoff-record,make handoff: scripts/handoff_check_views.py,$@)

# MBIST on the copied netlists, with the map of fail bits to macros
handoff.mbist := $(addprefix $(HANDOFF)/mbist/,mbist_map.csv mbist_result.txt mbist_sim.log)
$(handoff.mbist) &: $(handoff.work)/quad.snapshot $(handoff.work)/top.snapshot scripts/handoff_mbist.py \
    tests/mbist_netlist/run.py tests/mbist_netlist/mbist_netlist_tb.sv $(wildcard tests/common/*)
	rm -rf $(handoff.work)/mbist
	mkdir -p $(handoff.work)/mbist
	$(test-env) python3 tests/mbist_netlist/run.py --stage final --top $(handoff.top)/final.v \
	    --quad $(handoff.quad)/final.v --out $(handoff.work)/mbist | tee $(handoff.work)/mbist/run.log \
	    && echo 0 > $(handoff.work)/mbist/exit_code || echo $$? > $(handoff.work)/mbist/exit_code
	python3 scripts/handoff_mbist.py --log $(handoff.work)/mbist/final/sim.log \
	    --exit-code $(handoff.work)/mbist/exit_code --top $(handoff.top)/final.v --quad $(handoff.quad)/final.v \
	    --out $(HANDOFF)/mbist || [ $$? -eq 1 ]
	$(call handoff-record,make handoff: tests/mbist_netlist/run.py and scripts/handoff_mbist.py,$(handoff.mbist))

# Everything, then the manifest and the verdict of the checks
# A check that finds a fault still writes its report, so that the folder and
# its manifest are whole. The verdict then fails the target.
handoff.reports := $(HANDOFF)/checks/views.txt $(HANDOFF)/checks/sdc.txt $(HANDOFF)/checks/dft.txt \
    $(HANDOFF)/mbist/mbist_result.txt
handoff: $(handoff.views) $(handoff.sdc_copies) $(HANDOFF)/constraints/timing_use.csv $(handoff.sdc_written) \
    $(handoff.dft) $(handoff.mbist) $(handoff.reports)
	python3 scripts/handoff_manifest.py write --handoff $(HANDOFF)
	python3 scripts/handoff_manifest.py verdict --handoff $(HANDOFF) $(handoff.reports)
