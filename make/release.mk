# Release top: the release 1.3 top with the change lists of eco/ applied

# Base of the change: release 1.3 (run r15), rebuilt from the committed files
# of its commit in a tree of its own, and the SHA-256 of that run's routed top
BASE_COMMIT := a1ead8898db229471f7948fd7712ab09a85c60fb
BASE_DEF_SHA256 := 872c2aad7a47bed1d252c6e70244f766d218bdaa41d290ddebe670e73b442b07
BASE_GDS_SHA256 := a5fd324681bc87c5fdf73694e1fdd54b396fbab330504331f7d1595cec7a50b5
base.dir := $(BUILD)/base
base.src := $(base.dir)/src
base.top := $(base.src)/build/top
ECO_CHANGE := eco/revision_5.eco

.PHONY: eco-base next-top

# Check out the base's commit and build it with its own RTL and scripts. The
# sub-make gets no flags of this one and keeps its own build folder, so that
# it runs as its release did. The GDS merge orders the top's instances by the
# paths it is given, so an absolute build path gives another GDS file of the
# same layout.
$(base.dir)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(base.top)/final.gds: $(base.dir)/commit
	rm -rf $(base.src) && mkdir -p $(base.src)
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(base.src)
	MAKEFLAGS= MAKELEVEL= $(MAKE) -C $(base.src) final-top THREADS=$(THREADS)
$(base.top)/final.def $(base.top)/final.odb $(base.top)/detail_place.odb: $(base.top)/final.gds

# Hold the rebuilt base to the released one
define check-base
echo "$(BASE_DEF_SHA256)  $(base.top)/final.def" | sha256sum --check
echo "$(BASE_GDS_SHA256)  $(base.top)/final.gds" | sha256sum --check
endef
eco-base: $(base.top)/final.gds
	$(check-base)

# Apply the change list to the base's routes
release.files := $(addprefix $(BUILD)/top/,final.odb final.def final.v final.spef final_SS.spef final_TT.spef final_FF.spef)
$(BUILD)/top/eco.stamp: $(ECO_CHANGE) flow/eco.tcl flow/common.tcl flow/$(top.design).cfg.tcl tools/eco.mk \
    tools/top_stage.tcl flow/open_parasitics.tcl flow/open_extraction.tcl $(top.block_lefs) $(base.top)/final.odb FORCE
	$(stamp)
$(release.files) &: $(BUILD)/top/eco.stamp $(base.top)/final.gds
	$(check-base)
	$(call run-eco,$(base.top),$(ECO_CHANGE),$(BUILD)/top)
$(BUILD)/top/final.gds: $(BUILD)/top/final.def flow/gds.py
	$(call run-gds,top,$(top.design))

# The release's placement is the base's. The new RTL's netlist still comes
# from synthesis, since sign-off proves the changed top equal to it.
top.placed := $(base.top)/detail_place.odb
final-top: $(BUILD)/top/synth.v

# The next full revision: the committed files of this checkout laid out from
# synthesis, in a tree of its own, so that its chain and pin files stay there
next.dir := $(BUILD)/next
next-top:
	rm -rf $(next.dir)/src && mkdir -p $(next.dir)/src
	git archive --format=tar HEAD | tar -x -C $(next.dir)/src
	MAKEFLAGS= MAKELEVEL= $(MAKE) -C $(next.dir)/src final-top TOP_FROM=layout THREADS=$(THREADS)

# Wires and vias of the release top against the base, by layer
.PHONY: eco-masks
eco-masks: $(BUILD)/top/final.def $(base.top)/final.def
	python3 scripts/eco_masks.py --base $(base.top)/final.def --changed $(BUILD)/top/final.def \
	    --lefs "$(word 1,$(CELL_LEFS))" | tee $(BUILD)/top/eco_masks.txt
