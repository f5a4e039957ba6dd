# Tool commands of the build

THREADS ?= 4

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef

# Cells of one corner (SS, TT or FF) in three thresholds
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT
corner-libs = $(foreach vt,$(VT_NAMES), \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_CELL_LIBS := $(call corner-libs,SS)
CELL_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT_TAGS),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

quad.macros := fakeregfile_128x64
top.macros := fakeregfile_128x64 fakeram_256x128 fakeram7_64x256
macro-libs = $(foreach m,$($(1).macros),$(ASAP7_LIB)/$(m).lib)
macro-lefs = $(foreach m,$($(1).macros),$(ASAP7_LEF)/$(m).lef)

# Synthesis of one level: $(1) level, $(2) design
define run-synth
mkdir -p $(BUILD)/$(1)
SYNTH_DESIGN=$(2) \
SYNTH_SOURCES="$($(1).rtl)" \
SYNTH_BLACKBOXES="$($(1).blackboxes)" \
SYNTH_SDC=constraints/$(2)/func.sdc \
SYNTH_CELL_LIBS="$(SS_CELL_LIBS)" \
SYNTH_MACRO_LIBS="$(call macro-libs,$(1)) $($(1).block_libs)" \
SYNTH_LEFS="$(CELL_LEFS) $(call macro-lefs,$(1)) $($(1).block_lefs)" \
SYNTH_OUT=$(BUILD)/$(1) \
SYNTH_THREADS=$(THREADS) \
gatesyn --run-record $(BUILD)/$(1)/synth.run.json tools/synth.tcl \
    > $(BUILD)/$(1)/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
grep -E "FLOW-04[0-2]|PROOF-001|cells" $(BUILD)/$(1)/synth.summary || true
endef

# One layout stage: $(1) level, $(2) design, $(3) stage, $(4) corner (SS
# unless given)
define run-layout
mkdir -p $(BUILD)/$(1)
FLOW_LEVEL=$(1) FLOW_DESIGN=$(2) FLOW_BUILD=$(BUILD)/$(1) FLOW_STAGE=$(3) \
FLOW_CORNER=$(or $(4),SS) FLOW_CELL_LIBS="$(call corner-libs,$(or $(4),SS))" \
FLOW_MACRO_LIBS="$(call macro-libs,$(1)) $($(1).block_libs)" \
FLOW_LEFS="$(CELL_LEFS) $(call macro-lefs,$(1)) $($(1).block_lefs)" \
FLOW_PLATFORM=$(ASAP7) \
laypnr -threads $(THREADS) -no_splash -exit flow/$(3).tcl \
    > $(BUILD)/$(1)/$(3)$(4).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(3)$(4).log; exit 1; }
grep -E "^(stage|result)" $(BUILD)/$(1)/$(3)$(4).log || true
endef

# Floorplan checks on a placed database
define run-check
FLOW_LEVEL=$(1) FLOW_DESIGN=$(2) FLOW_BUILD=$(BUILD)/$(1) FLOW_CHECK_DB=$(3) \
FLOW_LEFS="$(CELL_LEFS) $(call macro-lefs,$(1)) $($(1).block_lefs)" \
FLOW_PLATFORM=$(ASAP7) \
laypnr -threads 1 -no_splash -exit flow/check_floorplan.tcl
endef

# Setup timing of a placed level in one mode
define run-timing
FLOW_LEVEL=$(1) FLOW_DESIGN=$(2) FLOW_BUILD=$(BUILD)/$(1) FLOW_STAGE=timing FLOW_MODE=$(3) \
FLOW_CELL_LIBS="$(SS_CELL_LIBS)" \
FLOW_MACRO_LIBS="$(call macro-libs,$(1)) $($(1).block_libs)" \
FLOW_LEFS="$(CELL_LEFS) $(call macro-lefs,$(1)) $($(1).block_lefs)" \
FLOW_PLATFORM=$(ASAP7) \
laypnr -threads $(THREADS) -no_splash -exit flow/timing.tcl \
    > $(BUILD)/$(1)/timing_$(3).log 2>&1 || { tail -30 $(BUILD)/$(1)/timing_$(3).log; exit 1; }
grep -E "^result" $(BUILD)/$(1)/timing_$(3).log
endef
