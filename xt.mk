# Extended-temperature revision: ECO stage, checks and proofs

XT_NAME = $(DESIGN_NAME)_xt
XT_SDC = constraints/$(XT_NAME).sdc
XT_BUILD = $(BUILD)/xt
XT_RESULTS = $(XT_BUILD)/$(RESULTS)
XT_ECO_DB = $(XT_RESULTS)/5_route.odb
XT_FINAL = $(XT_RESULTS)/6_final
XT_GDS = $(XT_FINAL).gds
BASE_FINAL = $(BUILD)/gds/$(RESULTS)/6_final

.PHONY: xt xt-measure xt-route-checks xt-frozen-check xt-frozen-check-bad equiv-route xt-equiv

xt: $(XT_GDS)

XT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SYNTH_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules NUM_CORES=$(THREADS) XT_SDC=$(XT_SDC) \
    HOLD_CELL_NAMES='$(HOLD_CELL_NAMES)' HOLD_CELL_MASTERS='$(HOLD_CELL_MASTERS)'

# Repair the base's final layout to the tighter limits
STAGE_INPUTS_xt = $(GDS) $(FINAL_DEF) $(FLOW_SETTINGS) $(XT_SDC) flow/eco_xt.tcl
$(XT_ECO_DB): $(BUILD)/stamps/xt.sha
	rm -rf $(XT_BUILD)
	mkdir -p $(XT_RESULTS)
	$(XT_ENV) ECO_INPUT=$(BASE_FINAL).odb ECO_SPEF_IN=$(BASE_FINAL).spef ECO_OUTPUT=$@ ECO_SDC_OUT=$(basename $@).sdc \
	    ECO_SPEF=$(basename $@).spef ECO_DRC=$(XT_BUILD)/eco_drc.rpt \
	    $(PNR_EXE) -exit flow/eco_xt.tcl > $(XT_BUILD)/eco.log 2>&1 || \
	    { grep -E "^(before|after|eco):" $(XT_BUILD)/eco.log; tail -5 $(XT_BUILD)/eco.log; rm -f $@; exit 1; }
	grep -E "^(before|after|eco):" $(XT_BUILD)/eco.log

# Write the final database, DEF, netlist, SPEF and merged GDS in the revision's own folder
$(XT_GDS): $(XT_ECO_DB)
	rm -f $(XT_RESULTS)/6_*
	$(call flow_steps,xt,do-finish do-gds) > $(XT_BUILD)/finish.log 2>&1 || (tail -20 $(XT_BUILD)/finish.log; exit 1)
	ls -l $(XT_FINAL).*

$(XT_FINAL).def $(XT_FINAL).v $(XT_FINAL).odb: $(XT_GDS) ;

# Measure a final layout under the tighter limits, one corner and mode a session
XT_MEASURE ?= $(BASE_FINAL)
xt-measure:
	@mkdir -p $(BUILD)/xt_measure
	@for mode in func shift; do for corner in slow fast; do \
	    log=$(BUILD)/xt_measure/$(notdir $(XT_MEASURE))_$${mode}_$$corner.log; \
	    CONSTRAINT_MODE=$$mode XT_MEASURE_CORNER=$$corner ECO_INPUT=$(XT_MEASURE).odb ECO_SPEF_IN=$(XT_MEASURE).spef \
	        $(XT_ENV) $(PNR_EXE) -exit flow/eco_xt.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep -E "^measure:" $$log; \
	done; done
