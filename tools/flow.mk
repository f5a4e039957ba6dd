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
FF_CELL_LIBS := $(call corner-libs,FF)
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

# Script of a layout stage. The top's stages run through a wrapper of
# laypnr settings.
layout-script = $(if $(filter top,$(1)),tools/top_stage.tcl,flow/$(2).tcl)

# One layout stage: $(1) level, $(2) design, $(3) stage, $(4) corner (SS
# unless given)
define run-layout
mkdir -p $(BUILD)/$(1)
FLOW_LEVEL=$(1) FLOW_DESIGN=$(2) FLOW_BUILD=$(BUILD)/$(1) FLOW_STAGE=$(3) \
FLOW_CORNER=$(or $(4),SS) FLOW_CELL_LIBS="$(call corner-libs,$(or $(4),SS))" \
FLOW_MACRO_LIBS="$(call macro-libs,$(1)) $(subst _SS.lib,_$(or $(4),SS).lib,$($(1).block_libs))" \
FLOW_FF_CELL_LIBS="$(FF_CELL_LIBS)" \
FLOW_FF_MACRO_LIBS="$(call macro-libs,$(1)) $(subst _SS.lib,_FF.lib,$($(1).block_libs))" \
FLOW_LEFS="$(CELL_LEFS) $(call macro-lefs,$(1)) $($(1).block_lefs)" \
FLOW_PLATFORM=$(ASAP7) \
laypnr -threads $(THREADS) -no_splash -exit $(call layout-script,$(1),$(3)) \
    > $(BUILD)/$(1)/$(3)$(4).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(3)$(4).log; exit 1; }
grep -E "^(stage|result)" $(BUILD)/$(1)/$(3)$(4).log || true
endef

# A test script that reads a level's database
run-database-script = laypnr -threads $(THREADS) -no_splash -exit $(1)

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

# GDS of a routed level: the final DEF merged by KLayout with the cells' own
# layouts. The fakeregfile macros have no layout in the platform, so their
# cells stay empty.
GDS_CELLS := $(foreach vt,$(VT_TAGS),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define run-gds
$(PYTHON_EXE) flow/gds.py --design $(2) --def $(BUILD)/$(1)/final.def \
    --tech $(ASAP7)/KLayout/asap7.lyt \
    --lefs "$(CELL_LEFS) $(call macro-lefs,$(1)) $($(1).block_lefs)" \
    --cells "$(GDS_CELLS) $($(1).block_gds)" --allow-empty 'fake.*' \
    --out $(BUILD)/$(1)/final.gds > $(BUILD)/$(1)/gds.log 2>&1 || { tail -30 $(BUILD)/$(1)/gds.log; exit 1; }
grep -E "^result" $(BUILD)/$(1)/gds.log || true
endef

# Equivalence of one stage's netlist with the RTL: $(1) level, $(2) design,
# $(3) stage. eqcheck wants a real folder, with its inputs one folder below,
# so the job runs under the resolved build path. Scan is held off, and the
# scan outputs, which the RTL ties low, are taken off both designs.
EQ_LIBS := $(SS_CELL_LIBS)
define run-equiv
rm -rf $(BUILD)/$(1)/eqcheck_$(3)
mkdir -p $(BUILD)/$(1)/eqcheck_$(3)/in
gatesyn ref --top $(2) $(foreach lib,$(EQ_LIBS) $(call macro-libs,$(1)),--lib $(lib)) \
    $(foreach box,$($(1).macros) $($(1).blackboxes),--blackbox $(box)) --all-boxes \
    --remove-port scan_out \
    --findings $(BUILD)/$(1)/eqcheck_$(3)/in/ref.findings \
    -o $(BUILD)/$(1)/eqcheck_$(3)/in/ref.v $($(1).rtl) > $(BUILD)/$(1)/eqcheck_$(3)/ref.log 2>&1 \
    || { tail -30 $(BUILD)/$(1)/eqcheck_$(3)/ref.log; exit 1; }
sed -e '/^\s*scan_out,$$/d' -e 's/^\(\s*\)output\(\s.*\s\)scan_out;/\1wire\2scan_out;/' \
    $(BUILD)/$(1)/$(3).v > $(BUILD)/$(1)/eqcheck_$(3)/in/net.v
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS) $(call macro-libs,$(1))))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst $(space),$(comma)$(space),$(strip $($(1).clocks)))]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "report_json: report.json" \
    "log_file: eqcheck.log" \
    "threads: $(THREADS)" \
    "budget_wall_s: 3600" \
    > $(BUILD)/$(1)/eqcheck_$(3)/job.yaml
cd $$(realpath $(BUILD)/$(1)/eqcheck_$(3)) && eqcheck --config job.yaml > run.log 2>&1; \
    status=$$?; tail -5 run.log; echo "result eqcheck $(3): exit $$status"; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,

# Flat timing of the routed top, with the partition's own netlist and SPEF
# in every copy: $(1) script, flat_timing or clock_report, $(2) modes. Each
# corner of FLAT_CORNERS runs in a session of its own with that corner's
# Liberty alone, since the timer mixes the clock latencies of several
# corners. Every corner runs even when one fails, and a last run without
# a corner sums up their results and sets the status.
flat-env = FLOW_DESIGN=$(top.design) FLOW_BUILD=$(BUILD)/flat FLOW_STAGE=$(1) FLOW_PLATFORM=$(ASAP7) \
    FLOW_LEFS= FLOW_CORNERS="$(FLAT_CORNERS)" FLOW_MODES="$(2)"
define flat-session
$(call flat-env,$(1),$(2)) FLOW_CORNER=$(3) FLOW_CELL_LIBS="$(call corner-libs,$(3))" \
FLOW_MACRO_LIBS="$(call macro-libs,top)" FLOW_NETLISTS="$(flat.netlists)" \
FLOW_BLOCKS="$(flat.blocks)" FLOW_BLOCK_CLOCKS="$(flat.block_clocks)" \
FLOW_SPEF=$(subst %,$(3),$(FLAT_TOP_SPEF)) FLOW_BLOCK_SPEF=$(subst %,$(3),$(FLAT_QUAD_SPEF)) \
FLOW_SDC_DIR=$(FLAT_SDC_DIR) FLOW_FLAT_SDC=$(FLAT_SDC) \
laypnr -threads $(THREADS) -no_splash -exit flow/$(1).tcl > $(BUILD)/flat/$(1)_$(3).log 2>&1
endef
define run-flat
mkdir -p $(BUILD)/flat
status=0; \
$(foreach corner,$(FLAT_CORNERS),echo "$(1) $(corner): log in $(BUILD)/flat/$(1)_$(corner).log"; \
    $(call flat-session,$(1),$(2),$(corner)) || { status=1; tail -15 $(BUILD)/flat/$(1)_$(corner).log; }; \
    grep -E "^result" $(BUILD)/flat/$(1)_$(corner).log || true; ) \
$(call flat-env,$(1),$(2)) FLOW_CORNER= laypnr -threads 1 -no_splash -exit flow/$(1).tcl || status=1; \
exit $$status
endef
