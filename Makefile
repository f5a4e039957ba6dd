# Blackcap-MDC build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build

include tools/flow.mk
include make/checks.mk
include make/tests.mk
include make/power.mk
include make/eco.mk
include tools/eco.mk

quad.design := mdc_quadrant
top.design := blackcap_mdc
quad.clocks := core_clk fab_clk
top.clocks := core_clk fab_clk jtag_tck

common.rtl := rtl/common/mdc_pkg.sv $(filter-out %/mdc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
quad.rtl := $(common.rtl) $(sort $(wildcard rtl/quad/*.sv))
top.rtl := $(common.rtl) $(sort $(wildcard rtl/top/*.sv))

# The top sees each partition as a block, through the views of its placement
views := $(BUILD)/quad/views
top.blackboxes := mdc_quadrant
top.block_lefs := $(views)/mdc_quadrant.lef
top.block_libs := $(views)/mdc_quadrant_SS.lib

layout.stages := floorplan scan macros pins tapcell power global_place scan_stitch detail_place \
    cts global_route detail_route finish
previous.scan := floorplan
previous.macros := scan
previous.pins := macros
previous.tapcell := pins
previous.power := tapcell
previous.global_place := power
previous.scan_stitch := global_place
previous.detail_place := scan_stitch
previous.cts := detail_place
previous.global_route := cts
previous.detail_route := global_route
previous.finish := detail_route

# Inputs of each stage, by level and stage
inputs.synth = $($(1).rtl) $(wildcard constraints/$($(1).design)/*.sdc) \
    tools/synth.tcl tools/flow.mk $($(1).block_libs) $($(1).block_lefs)
inputs.layout = flow/$(2).tcl flow/common.tcl flow/$($(1).design).cfg.tcl tools/flow.mk \
    $(wildcard constraints/$($(1).design)/*.sdc) $($(1).block_libs) $($(1).block_lefs) $(sourced.$(2))
sourced.global_place := flow/spares.tcl
inputs.floorplan = $(call inputs.layout,$(1),floorplan) $(BUILD)/$(1)/synth.v
inputs.abstract = $(call inputs.layout,$(1),abstract) $(BUILD)/$(1)/finish.odb \
    $(foreach corner,SS TT FF,$(BUILD)/$(1)/final_$(corner).spef)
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
	$$(call run-layout,$(1),$($(1).design),$(2),$(corner.$(2)))
endef

$(foreach level,quad top,$(eval $(call synth-rules,$(level))))
$(foreach level,quad top,$(foreach stage,$(layout.stages),$(eval $(call layout-rules,$(level),$(stage)))))

# Views of the routed partition, one session for each corner. They read the
# parasitics that the finish stage writes beside its database.
$(foreach corner,SS TT FF,$(BUILD)/quad/final_$(corner).spef): $(BUILD)/quad/finish.odb ;
$(BUILD)/quad/abstract.stamp: $(call inputs,quad,abstract) FORCE
	$(stamp)
$(views)/mdc_quadrant.lef $(views)/mdc_quadrant_SS.lib &: $(BUILD)/quad/abstract.stamp
	$(call run-layout,quad,mdc_quadrant,abstract,SS)
$(views)/mdc_quadrant_TT.lib: $(BUILD)/quad/abstract.stamp
	$(call run-layout,quad,mdc_quadrant,abstract,TT)
$(views)/mdc_quadrant_FF.lib: $(BUILD)/quad/abstract.stamp
	$(call run-layout,quad,mdc_quadrant,abstract,FF)

# Layout of a routed level, merged with the cells' own layouts
define gds-rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/finish.odb flow/gds.py
	$$(call run-gds,$(1),$($(1).design))
endef
$(eval $(call gds-rules,quad))

$(eval $(call gds-rules,top))
top.placed = $(BUILD)/top/detail_place.odb

# Equivalence of the stitched and the final netlist with the RTL
define equiv-rules
equiv-$(1): equiv-$(1)-scan_stitch equiv-$(1)-finish
equiv-$(1)-%: $(BUILD)/$(1)/%.odb
	$$(call run-equiv,$(1),$($(1).design),$$*)
endef
$(foreach level,quad top,$(eval $(call equiv-rules,$(level))))

# Setup timing of the placement in every mode
modes := func shift capture mbist
define timing-rules
timing-$(1): $(foreach mode,$(modes),timing-$(1)-$(mode))
timing-$(1)-%: $(BUILD)/$(1)/detail_place.odb
	$$(call run-timing,$(1),$($(1).design),$$*)
endef
$(foreach level,quad top,$(eval $(call timing-rules,$(level))))

.PHONY: synth-quad floorplan-quad place-quad cts-quad route-quad final-quad abstract-quad check-quad timing-quad
.PHONY: synth-top floorplan-top place-top cts-top route-top final-top check-top timing-top clean FORCE

synth-quad: $(BUILD)/quad/synth.v
floorplan-quad: $(BUILD)/quad/power.odb
place-quad: $(BUILD)/quad/detail_place.odb
cts-quad: $(BUILD)/quad/cts.odb
route-quad: $(BUILD)/quad/detail_route.odb
final-quad: $(BUILD)/quad/final.gds
abstract-quad: $(views)/mdc_quadrant.lef $(foreach corner,SS TT FF,$(views)/mdc_quadrant_$(corner).lib)
check-quad: $(BUILD)/quad/detail_place.odb
	$(call run-check,quad,mdc_quadrant,$<)

synth-top: $(BUILD)/top/synth.v
floorplan-top: $(BUILD)/top/power.odb
place-top: $(BUILD)/top/detail_place.odb
cts-top: $(BUILD)/top/cts.odb
route-top: $(BUILD)/top/detail_route.odb
final-top: $(BUILD)/top/final.gds
check-top: $(top.placed)
	$(call run-check,top,blackcap_mdc,$<)

clean:
	rm -rf $(BUILD)/quad $(BUILD)/top

FORCE:

# Top only: static IR estimate of the placed top at the typical corner, with
# each partition drawing the power of its own placement, and pictures of the
# top's layout
$(BUILD)/top/block_power.tcl: export FLOW_BLOCK_DB := $(BUILD)/quad/detail_place.odb
$(BUILD)/top/block_power.tcl: $(BUILD)/quad/detail_place.odb $(views)/mdc_quadrant_TT.lib flow/block_power.tcl flow/common.tcl \
    flow/blackcap_mdc.cfg.tcl tools/flow.mk
	$(call run-layout,top,blackcap_mdc,block_power,TT)

.PHONY: ir-top picture-top congestion-top
ir-top: $(BUILD)/top/detail_place.odb $(BUILD)/top/block_power.tcl $(views)/mdc_quadrant_TT.lib flow/ir_estimate.tcl
	$(call run-layout,top,blackcap_mdc,ir_estimate,TT)

# Draw the routed top from its GDS, with the blocks and SRAMs labelled
picture-top: $(BUILD)/top/final.gds
	$(PYTHON_EXE) flow/picture_labels.py --gds $(BUILD)/top/final.gds --def $(BUILD)/top/final.def \
	    --lefs "$(call macro-lefs,top) $(top.block_lefs)" --out doc/layout_top.png

# The top mends hold on its extracted routes at FF, with that corner alone
# loaded, then slews at SS, in two stages between detailed routing and
# finish
previous.route_eco := detail_route
previous.slew_eco := route_eco
corner.route_eco := FF
$(eval $(call layout-rules,top,route_eco))
$(eval $(call layout-rules,top,slew_eco))
$(BUILD)/top/finish.stamp: $(BUILD)/top/slew_eco.odb

# The routed ECOs of the top and the finish stage of both levels extract
# through OpenROAD, from these two scripts
$(foreach stage,route_eco slew_eco,$(eval $(BUILD)/top/$(stage).stamp: flow/open_parasitics.tcl flow/open_extraction.tcl))
$(foreach level,quad top,$(eval $(BUILD)/$(level)/finish.stamp: flow/open_parasitics.tcl flow/open_extraction.tcl))

# The top's stages also read the wrapper that runs them
$(foreach stage,$(layout.stages) route_eco slew_eco,$(eval $(BUILD)/top/$(stage).stamp: tools/top_stage.tcl))

# The stages that time at FF also read the partition's FF view, so it must be
# among their inputs. A top built before that view was rebuilt otherwise kept
# the view of the earlier partition.
$(foreach stage,cts global_route detail_route route_eco finish, \
    $(eval $(BUILD)/top/$(stage).stamp: $(views)/mdc_quadrant_FF.lib))

# The top's layout takes each partition's from the routed partition
top.block_gds := $(BUILD)/quad/final.gds
$(BUILD)/top/final.gds: $(top.block_gds)

# Congestion map of the top's last global route, over its placement
congestion-top: $(BUILD)/top/global_route.congestion
	python3 flow/congestion_map.py --congestion $< --def $(BUILD)/top/detail_place.def \
	    --lefs $(call picture-lefs,top) --out $(BUILD)/top/congestion.png

# Hand-off views of both routed levels
include make/handoff.mk
include tools/handoff.mk
