# Blackcap-MDC build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build

include tools/flow.mk
include make/checks.mk

quad.design := mdc_quadrant
top.design := blackcap_mdc

common.rtl := rtl/common/mdc_pkg.sv $(filter-out %/mdc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
quad.rtl := $(common.rtl) $(sort $(wildcard rtl/quad/*.sv))
top.rtl := $(common.rtl) $(sort $(wildcard rtl/top/*.sv))

# The top sees each partition as a block, through the views of its placement
views := $(BUILD)/quad/views
top.blackboxes := mdc_quadrant
top.block_lefs := $(views)/mdc_quadrant.lef
top.block_libs := $(views)/mdc_quadrant_SS.lib

layout.stages := floorplan scan macros pins tapcell power global_place detail_place
previous.scan := floorplan
previous.macros := scan
previous.pins := macros
previous.tapcell := pins
previous.power := tapcell
previous.global_place := power
previous.detail_place := global_place

# Inputs of each stage, by level and stage
inputs.synth = $($(1).rtl) $(wildcard constraints/$($(1).design)/*.sdc) \
    tools/synth.tcl tools/flow.mk $($(1).block_libs) $($(1).block_lefs)
inputs.layout = flow/$(2).tcl flow/common.tcl flow/$($(1).design).cfg.tcl tools/flow.mk \
    $(wildcard constraints/$($(1).design)/*.sdc) $($(1).block_libs) $($(1).block_lefs)
inputs.floorplan = $(call inputs.layout,$(1),floorplan) $(BUILD)/$(1)/synth.v
inputs.abstract = $(call inputs.layout,$(1),abstract) $(BUILD)/$(1)/detail_place.odb
inputs = $(if $(filter synth floorplan abstract,$(2)),$(call inputs.$(2),$(1)), \
    $(call inputs.layout,$(1),$(2)) $(BUILD)/$(1)/$(previous.$(2)).odb)

# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so a stage runs again when the content of an input changes and not
# when only its time does
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define synth-rules
$(BUILD)/$(1)/synth.stamp: $(call inputs,$(1),synth) FORCE
	$$(stamp)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	$$(call run-synth,$(1),$($(1).design))
endef

define layout-rules
$(BUILD)/$(1)/$(2).stamp: $(call inputs,$(1),$(2)) FORCE
	$$(stamp)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call run-layout,$(1),$($(1).design),$(2))
endef

$(foreach level,quad top,$(eval $(call synth-rules,$(level))))
$(foreach level,quad top,$(foreach stage,$(layout.stages),$(eval $(call layout-rules,$(level),$(stage)))))

# Views of the placed partition, one session for each corner
$(BUILD)/quad/abstract.stamp: $(call inputs,quad,abstract) FORCE
	$(stamp)
$(views)/mdc_quadrant.lef $(views)/mdc_quadrant_SS.lib &: $(BUILD)/quad/abstract.stamp
	$(call run-layout,quad,mdc_quadrant,abstract,SS)
$(views)/mdc_quadrant_TT.lib: $(BUILD)/quad/abstract.stamp
	$(call run-layout,quad,mdc_quadrant,abstract,TT)
$(views)/mdc_quadrant_FF.lib: $(BUILD)/quad/abstract.stamp
	$(call run-layout,quad,mdc_quadrant,abstract,FF)

# Setup timing of the placement in every mode
modes := func shift capture mbist
define timing-rules
timing-$(1): $(foreach mode,$(modes),timing-$(1)-$(mode))
timing-$(1)-%: $(BUILD)/$(1)/detail_place.odb
	$$(call run-timing,$(1),$($(1).design),$$*)
endef
$(foreach level,quad top,$(eval $(call timing-rules,$(level))))

.PHONY: synth-quad floorplan-quad place-quad abstract-quad check-quad timing-quad
.PHONY: synth-top floorplan-top place-top check-top timing-top clean FORCE

synth-quad: $(BUILD)/quad/synth.v
floorplan-quad: $(BUILD)/quad/power.odb
place-quad: $(BUILD)/quad/detail_place.odb
abstract-quad: $(views)/mdc_quadrant.lef $(foreach corner,SS TT FF,$(views)/mdc_quadrant_$(corner).lib)
check-quad: $(BUILD)/quad/detail_place.odb
	$(call run-check,quad,mdc_quadrant,$<)

synth-top: $(BUILD)/top/synth.v
floorplan-top: $(BUILD)/top/power.odb
place-top: $(BUILD)/top/detail_place.odb
check-top: $(BUILD)/top/detail_place.odb
	$(call run-check,top,blackcap_mdc,$<)

clean:
	rm -rf $(BUILD)/quad $(BUILD)/top

FORCE:
