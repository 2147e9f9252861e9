# Extended-temperature revision: ECO stage, checks and proofs

XT_NAME = $(DESIGN_NAME)_xt
XT_SDC = constraints/$(XT_NAME).sdc
XT_BUILD = $(BUILD)/xt
XT_RESULTS = $(XT_BUILD)/$(RESULTS)
XT_ECO_DB = $(XT_RESULTS)/5_route.odb
XT_FINAL = $(XT_RESULTS)/6_final
XT_GDS = $(XT_FINAL).gds
BASE_FINAL = $(BUILD)/gds/$(RESULTS)/6_final

.PHONY: xt xt-measure xt-route-checks xt-frozen-check xt-frozen-check-bad equiv-route xt-equiv hold-agreement hold-agreement-base \
    equiv-route-rtl xt-equiv-rtl equiv-route-rtl-bad

xt: $(XT_GDS)

XT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SYNTH_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef NUM_CORES=$(THREADS) XT_SDC=$(XT_SDC) \
    HOLD_CELL_NAMES='$(HOLD_CELL_NAMES)' HOLD_CELL_MASTERS='$(HOLD_CELL_MASTERS)'

# Repair the base's final layout to the tighter limits
STAGE_INPUTS_xt = $(GDS) $(FINAL_DEF) $(FLOW_SETTINGS) $(XT_SDC) flow/eco_xt.tcl flow/eco_load.tcl flow/lef_vias.tcl
$(XT_ECO_DB): $(BUILD)/stamps/xt.sha
	rm -rf $(XT_BUILD)
	mkdir -p $(XT_RESULTS)
	$(XT_ENV) ECO_INPUT=$(BASE_FINAL).odb ECO_SPEF_IN=$(BASE_FINAL).spef ECO_OUTPUT=$@ ECO_SDC_OUT=$(basename $@).sdc \
	    ECO_SPEF=$(basename $@).spef ECO_DRC=$(XT_BUILD)/eco_drc.rpt \
	    $(PNR_EXE) -exit flow/eco_xt.tcl > $(XT_BUILD)/eco.log 2>&1 || \
	    { grep -E "^(before|round[0-9]|after|eco):" $(XT_BUILD)/eco.log; tail -5 $(XT_BUILD)/eco.log; rm -f $@; exit 1; }
	grep -E "^(before|round[0-9]|after|eco):" $(XT_BUILD)/eco.log

# Write the final database, DEF, netlist, SPEF and merged GDS in the revision's own folder
$(XT_GDS): $(XT_ECO_DB)
	rm -f $(XT_RESULTS)/6_*
	$(call flow_steps,xt,do-finish do-gds) > $(XT_BUILD)/finish.log 2>&1 || (tail -20 $(XT_BUILD)/finish.log; exit 1)
	ls -l $(XT_FINAL).*

$(XT_FINAL).def $(XT_FINAL).v $(XT_FINAL).odb: $(XT_GDS) ;

# Final layout of the revision for its hand-off views, under the block's own cell name
VIEWS_NAME_xt = $(DESIGN_NAME)
VIEWS_ODB_xt = $(XT_FINAL).odb
VIEWS_DEF_xt = $(XT_FINAL).def
VIEWS_GDS_xt = $(XT_GDS)
VIEWS_NETLIST_xt = $(XT_FINAL).v
VIEWS_SDC_xt = $(XT_SDC)
VIEWS_ROUTED_DB_xt = $(XT_ECO_DB)

# Measure a final layout under the tighter limits, one corner and mode a session
XT_MEASURE ?= $(BASE_FINAL)
xt-measure:
	@mkdir -p $(BUILD)/xt_measure
	@for mode in func shift; do for corner in slow fast; do \
	    log=$(BUILD)/xt_measure/$(word 2,$(subst /, ,$(XT_MEASURE)))_$${mode}_$$corner.log; \
	    CONSTRAINT_MODE=$$mode XT_MEASURE_CORNER=$$corner ECO_INPUT=$(XT_MEASURE).odb ECO_SPEF_IN=$(XT_MEASURE).spef \
	        $(XT_ENV) $(PNR_EXE) -exit flow/eco_xt.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep -E "^measure:" $$log; \
	done; done

# Proofs of the routed netlists, scan held off and its outputs taken off both sides
include tools/equiv.mk
EQUIV_BUDGET ?= 1200
EQUIV_SCAN_OFF = --hold scan_en=0 --hold test_mode=0 --drop-port scan_out

# Prove the base's routed netlist against the synthesized one
equiv-route: $(GDS)
	$(NETLIST_EQUIV) $(EQUIV_SCAN_OFF) --budget $(EQUIV_BUDGET) \
	    --golden $(NETLIST) --candidate $(BASE_FINAL).v --folder $(BUILD)/equiv_route

# Prove the revision's routed netlist against the base's
xt-equiv: $(GDS) $(XT_GDS)
	$(NETLIST_EQUIV) $(EQUIV_SCAN_OFF) --budget $(EQUIV_BUDGET) \
	    --golden $(BASE_FINAL).v --candidate $(XT_FINAL).v --folder $(XT_BUILD)/equiv

# Prove each revision's routed netlist against the RTL itself, scan held off. The scan outputs stay on both
# sides, so the proof also shows them low in functional use. Its time depends much on the machine's load: on
# release 1.2's layouts the revision's took 733 s in run record_1_2 and 3,053 s in a CI run beside two
# layout runs (ci_22), so each proof gets two hours.
EQUIV_RTL_BUDGET ?= 7200
EQUIV_RTL_HOLD = --hold scan_en=0 --hold test_mode=0
equiv-route-rtl: $(GDS) $(NETLIST)
	$(RTL_EQUIV) $(EQUIV_RTL_HOLD) --budget $(EQUIV_RTL_BUDGET) --candidate $(BASE_FINAL).v --folder $(BUILD)/equiv_route_rtl

xt-equiv-rtl: $(XT_GDS) $(NETLIST)
	$(RTL_EQUIV) $(EQUIV_RTL_HOLD) --budget $(EQUIV_RTL_BUDGET) --candidate $(XT_FINAL).v --folder $(XT_BUILD)/equiv_rtl

# The same proof with one AND gate of the base's routed netlist made an OR gate must find the difference
equiv-route-rtl-bad: $(GDS) $(NETLIST)
	@$(RTL_EQUIV) $(EQUIV_RTL_HOLD) --budget $(EQUIV_RTL_BUDGET) --candidate $(BASE_FINAL).v --folder $(BUILD)/equiv_route_rtl_bad \
	    --plant sg13g2_and2_1:sg13g2_or2_1 > $(BUILD)/equiv_route_rtl_bad.log 2>&1 && \
	    { echo "equiv-route-rtl-bad: the proof passed"; exit 1; } || true
	@grep -E "^equiv: (planted|FAIL)" $(BUILD)/equiv_route_rtl_bad.log
	@grep -q "^equiv: not equivalent" $(BUILD)/equiv_route_rtl_bad.log || { echo "equiv-route-rtl-bad: no difference found"; exit 1; }
	@echo "equiv-route-rtl-bad: the planted fault was found"

# Hold the revision's macros and supply wiring to the base
XT_FROZEN = python3 scripts/check_xt_frozen.py --base $(BASE_FINAL).def $(foreach macro,$(MACRO_NAMES),--macro $(macro)) \
    --supply VDD --supply VSS
xt-frozen-check: $(FINAL_DEF) $(XT_FINAL).def
	$(XT_FROZEN) --revision $(XT_FINAL).def

# Show that the check catches a macro moved in a copy of the revision
xt-frozen-check-bad: $(FINAL_DEF) $(XT_FINAL).def
	python3 tests/cases/moved_macro.py $(XT_FINAL).def $(XT_BUILD)/moved_macro.def $(MACRO_NAMES)
	@$(XT_FROZEN) --revision $(XT_BUILD)/moved_macro.def > $(XT_BUILD)/frozen_bad.log 2>&1 && \
	    { cat $(XT_BUILD)/frozen_bad.log; echo "xt-frozen-check-bad: the check passed"; exit 1; } || true
	@rm -f $(XT_BUILD)/moved_macro.def
	@grep -q "^FAIL macros" $(XT_BUILD)/frozen_bad.log || { cat $(XT_BUILD)/frozen_bad.log; echo "xt-frozen-check-bad: the moved macro was not caught"; exit 1; }
	@grep "^FAIL" $(XT_BUILD)/frozen_bad.log
	@echo "xt-frozen-check-bad: the moved macro was caught"

# Hold the routed revision to its own constraints and build rules in both modes
XT_CHECKS = $(XT_BUILD)/checks
xt-route-checks: $(XT_GDS)
	@mkdir -p $(XT_CHECKS)
	@for mode in func shift; do \
	    echo "xt-route-checks: mode $$mode"; \
	    CONSTRAINT_MODE=$$mode CHECK_SDC=$(XT_SDC) SRAM_DIR=$(SRAM_DIR) LAYOUT_DB=$(XT_FINAL).odb \
	        ROUTE_DRC=$(XT_BUILD)/eco_drc.rpt PENDING=signoff/pending SPEF_OUT=$(XT_CHECKS)/checks_$$mode.spef \
	        $(PNR_EXE) -exit scripts/flow_checks.tcl > $(XT_CHECKS)/checks_$$mode.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|checks:)" $(XT_CHECKS)/checks_$$mode.log; \
	    grep -q "^checks: reading $(XT_SDC) in mode $$mode" $(XT_CHECKS)/checks_$$mode.log || { echo "xt-route-checks: $(XT_SDC) was not read"; exit 1; }; \
	    if grep -E "not found|no match" $(XT_CHECKS)/checks_$$mode.log; then \
	        echo "xt-route-checks: a constraint matches nothing in mode $$mode"; exit 1; fi; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Hold of a revision as the ECO stage times it, against its last sign-off
# run: how far the stage reads above sign-off near its worst end. Arguments:
# target, layout stem, constraints, output folder, sign-off timing
XT_SIGNOFF_TIMING ?= $(BUILD)/signoff/full_xt/timing/func/fast_1p32V_m40C/sta.tsv
BASE_SIGNOFF_TIMING ?= $(BUILD)/signoff/full/timing/func/fast_1p32V_m40C/sta.tsv
define hold_agreement
$(1): $(2).gds
	@mkdir -p $(4)
	$$(XT_ENV) CONSTRAINT_MODE=func AGREEMENT_CORNERS=fast ECO_INPUT=$(2).odb ECO_SDC=$(3) \
	    AGREEMENT_SPEF=$(4)/final.spef AGREEMENT_OUT=$(4)/hold_fast.tsv AGREEMENT_BOUND=0.3 \
	    $$(PNR_EXE) -exit scripts/hold_agreement.tcl > $(4)/hold.log 2>&1 || (tail -20 $(4)/hold.log; exit 1)
	python3 scripts/hold_agreement.py $(4)/hold_fast.tsv $(5) --corner fast
endef
$(eval $(call hold_agreement,hold-agreement,$(XT_FINAL),$(XT_SDC),$(XT_BUILD)/agreement,$(XT_SIGNOFF_TIMING)))
$(eval $(call hold_agreement,hold-agreement-base,$(BASE_FINAL),constraints/bandaisan_mtr.sdc,$(BUILD)/gds/agreement,$(BASE_SIGNOFF_TIMING)))
