# Tool commands of the hand-off

# Views of one copied level at one corner, in a session of its own: $(1)
# level, $(2) design, $(3) corner. The top reads the partition's hand-off
# views of the same corner.
define run-handoff-views
mkdir -p $(handoff.work)
FLOW_LEVEL=$(1) FLOW_DESIGN=$(2) FLOW_BUILD=$(HANDOFF)/$(2) FLOW_STAGE=handoff_views FLOW_CORNER=$(3) \
FLOW_CELL_LIBS="$(call corner-libs,$(3))" \
FLOW_MACRO_LIBS="$(call macro-libs,$(1)) $(subst %,$(3),$(handoff.$(1).block_libs))" \
FLOW_LEFS="$(CELL_LEFS) $(call macro-lefs,$(1)) $(handoff.$(1).block_lefs)" \
FLOW_PLATFORM=$(ASAP7) FLOW_HANDOFF_OUT=$(HANDOFF)/$(2) FLOW_HANDOFF_DB=$(HANDOFF)/$(2)/final.odb \
FLOW_HANDOFF_SPEF=$(HANDOFF)/$(2)/final_$(3).spef FLOW_HANDOFF_SDC=$(HANDOFF)/constraints/$(2)/func.sdc \
laypnr -threads $(THREADS) -no_splash -exit flow/handoff_views.tcl \
    > $(handoff.work)/views_$(2)_$(3).log 2>&1 || { tail -30 $(handoff.work)/views_$(2)_$(3).log; exit 1; }
grep -E "^result" $(handoff.work)/views_$(2)_$(3).log
endef
