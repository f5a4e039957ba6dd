# Sign-off runs, protocol models and the CI checks

SIGNOFF_JOBS ?= 4
signoff-run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS)

.PHONY: bench-quad bench-top mutants-quad mutants-top early-quad early-top
.PHONY: signoff-quad signoff-top signoff model ci

# Function checks and coverage on the sources
bench-quad:
	$(call signoff-run,mdc_quadrant) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_quad
bench-top:
	$(call signoff-run,blackcap_mdc) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_top
mutants-quad:
	$(call signoff-run,mdc_quadrant) --only mutants --out $(BUILD)/signoff/mutants_quad
mutants-top:
	$(call signoff-run,blackcap_mdc) --only mutants --out $(BUILD)/signoff/mutants_top

# Constraints and taps before routing
early-quad: $(BUILD)/quad/detail_place.odb
	$(call signoff-run,mdc_quadrant) --early $(BUILD)/quad/detail_place.def --out $(BUILD)/signoff/early_quad
early-top: $(BUILD)/top/synth.v abstract-quad
	$(call signoff-run,blackcap_mdc) --early $(BUILD)/top/synth.v --out $(BUILD)/signoff/early_top

# Whole sign-off, partition first. SIGNOFF_FLAGS can add --release or
# --record to these two runs.
SIGNOFF_FLAGS ?=
signoff-quad: final-quad abstract-quad
	$(call signoff-run,mdc_quadrant) $(SIGNOFF_FLAGS)
signoff-top: signoff-quad final-top
	$(call signoff-run,blackcap_mdc) $(SIGNOFF_FLAGS)

# Protocol models, outside CI
MODEL_BUILD := $(BUILD)/models
model:
	MODEL_BUILD=$(MODEL_BUILD) bash scripts/run_models.sh

ci:
	bash scripts/ci_checks.sh

# Layout pictures for the documents, drawn by openroad from a DEF: $(1)
# level, $(2) DEF, $(3) picture, $(4) um a pixel, $(5) script (flow/picture.tcl
# unless given)
picture-lefs = $(CELL_LEFS) $(call macro-lefs,$(1)) $($(1).block_lefs)
define draw-picture
PICTURE_LEFS="$(call picture-lefs,$(1))" PICTURE_DEF=$(2) PICTURE_OUT=$(3) PICTURE_RESOLUTION=$(4) \
QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(or $(5),flow/picture.tcl) > $(BUILD)/$(1)/picture.log 2>&1
endef

.PHONY: picture-quad
picture-quad: $(BUILD)/quad/final.gds
	$(PYTHON_EXE) flow/picture_labels.py --gds $(BUILD)/quad/final.gds --def $(BUILD)/quad/final.def \
	    --lefs "$(call macro-lefs,quad)" --layers "19 20 30 40 50" --label-size 3 \
	    --pixels 700 --out doc/layout_quadrant.png

# Pin orders of the routed levels, committed as hand-off views
.PHONY: pin-order
pin-order: $(BUILD)/quad/final.odb $(BUILD)/top/final.odb
	PINS_LEFS="$(call picture-lefs,quad)" PINS_DEF=$(BUILD)/quad/final.def PINS_OUT=flow/pins/mdc_quadrant.pins \
	    openroad -no_splash -exit flow/pin_order.tcl
	PINS_LEFS="$(call picture-lefs,top)" PINS_DEF=$(BUILD)/top/final.def PINS_OUT=flow/pins/blackcap_mdc.pins \
	    openroad -no_splash -exit flow/pin_order.tcl

# Flat timing of the routed levels, the partition's netlist and SPEF in
# each copy. FLAT_CORNERS, the SPEF patterns (% stands for the corner) and
# the constraint files can be given to make, for example to time a scratch
# copy of the constraints.
FLAT_CORNERS ?= SS TT FF
FLAT_TOP_SPEF ?= $(BUILD)/top/final_%.spef
FLAT_QUAD_SPEF ?= $(BUILD)/quad/final_%.spef
FLAT_SDC_DIR ?= constraints/$(top.design)
FLAT_SDC ?= constraints/flat/$(top.design).sdc
flat.netlists = $(BUILD)/top/final.v $(BUILD)/quad/final.v
flat.blocks := u_quad0 u_quad1 u_quad2 u_quad3
flat.block_clocks = $(quad.clocks)

.PHONY: flat-timing clock-report
# Neither target remakes a level: the flat scripts check their inputs and
# name each one that is missing. Since the released top is made from its
# base, a netlist prerequisite here would rebuild the base in a copy of the
# project that lacks the base's large files, as sign-off's faults run.
flat-timing:
	$(call run-flat,flat_timing,$(modes))
clock-report:
	$(call run-flat,clock_report,func)

# Whole sign-off of both levels, then the project's own checks on the final
# netlists. The test-mode power runs beside the top's sign-off, with their
# output in their own log. Every step runs even when one before it fails, so
# that one run gives every verdict, and the target fails at the end.
signoff: final-quad abstract-quad final-top
	status=0; \
	$(call signoff-run,mdc_quadrant) $(SIGNOFF_FLAGS) || status=1; \
	mkdir -p $(TESTPOWER); \
	$(MAKE) -k test-power > $(TESTPOWER)/make.log 2>&1 & power=$$!; \
	$(call signoff-run,blackcap_mdc) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k tests flat-timing clock-report || status=1; \
	wait $$power || { echo "test-power failed, see $(TESTPOWER)/make.log"; status=1; }; \
	grep -E "^(PASS|FAIL|SIGNOFF)" $(TESTPOWER)/make.log || true; \
	$(MAKE) power-targets || status=1; \
	exit $$status

# Hold cells of each routed level by class, with their power from the level's
# sign-off run, and the network port paths of the routed top at FF and SS
.PHONY: hold-cells port-paths
hold-cells: $(BUILD)/quad/final.v $(BUILD)/top/final.v
	python3 scripts/hold_cells.py --netlist $(BUILD)/quad/final.v --lefs "$(CELL_LEFS) $(call macro-lefs,quad)" \
	    --power $(BUILD)/signoff/mdc_quadrant/power/instances.tsv
	python3 scripts/hold_cells.py --netlist $(BUILD)/top/final.v \
	    --lefs "$(CELL_LEFS) $(call macro-lefs,top) $(top.block_lefs)" \
	    --power $(BUILD)/signoff/blackcap_mdc/power/instances.tsv
port-paths: $(BUILD)/top/final.odb
	$(call run-layout,top,blackcap_mdc,port_paths,FF)
	$(call run-layout,top,blackcap_mdc,port_paths,SS)
