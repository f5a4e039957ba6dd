# Metal-only ECO stage of the routed top: $(1) base folder, $(2) change list,
# $(3) the ECO's own folder
define run-eco
mkdir -p $(3)
FLOW_LEVEL=top FLOW_DESIGN=$(top.design) FLOW_BUILD=$(3) FLOW_STAGE=eco \
FLOW_ECO_BASE=$(1) FLOW_ECO_LIST=$(2) \
FLOW_CORNER=SS FLOW_CELL_LIBS="$(SS_CELL_LIBS)" \
FLOW_MACRO_LIBS="$(call macro-libs,top) $(top.block_libs)" \
FLOW_LEFS="$(CELL_LEFS) $(call macro-lefs,top) $(top.block_lefs)" \
FLOW_PLATFORM=$(ASAP7) \
laypnr -threads $(THREADS) -no_splash -exit tools/top_stage.tcl \
    > $(3)/eco.log 2>&1 || { grep -E "^FAIL" $(3)/eco.log || tail -30 $(3)/eco.log; exit 1; }
grep -E "^result" $(3)/eco.log || true
endef
