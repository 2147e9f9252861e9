# Hand-off views of each revision

REVISION ?= base
VIEWS_THREADS = 4

# Final layout of the base revision. Another revision's make file sets the same names with its own suffix.
VIEWS_NAME_base ?= $(DESIGN_NAME)
VIEWS_ODB_base ?= $(BUILD)/gds/$(RESULTS)/6_final.odb
VIEWS_DEF_base ?= $(BUILD)/gds/$(RESULTS)/6_final.def
VIEWS_GDS_base ?= $(BUILD)/gds/$(RESULTS)/6_final.gds
VIEWS_NETLIST_base ?= $(BUILD)/gds/$(RESULTS)/6_final.v
VIEWS_SDC_base ?= constraints/$(DESIGN_NAME).sdc
VIEWS_ROUTED_DB_base ?= $(ECO_DB)

# The layout is named by its full path, so that make reads it as it stands and never starts the flow's stages
VIEWS_NAME = $(VIEWS_NAME_$(REVISION))
VIEWS_ODB = $(abspath $(VIEWS_ODB_$(REVISION)))
VIEWS_DEF = $(abspath $(VIEWS_DEF_$(REVISION)))
VIEWS_GDS = $(abspath $(VIEWS_GDS_$(REVISION)))
VIEWS_NETLIST = $(abspath $(VIEWS_NETLIST_$(REVISION)))
VIEWS_SDC = $(VIEWS_SDC_$(REVISION))
VIEWS_ROUTED_DB = $(abspath $(or $(VIEWS_ROUTED_DB_$(REVISION)),$(VIEWS_ODB_$(REVISION))))

# Corners, each with its libraries and the capacitance scale that sign-off gives its RC
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_LIBS_slow = $(or $(VIEWS_LIBS_slow_$(REVISION)),$(SYNTH_LIBS))
VIEWS_LIBS_typ = $(or $(VIEWS_LIBS_typ_$(REVISION)),$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS))
VIEWS_LIBS_fast = $(or $(VIEWS_LIBS_fast_$(REVISION)),$(FAST_LIBS))
VIEWS_SCALE_slow = 1.12
VIEWS_SCALE_typ = 1
VIEWS_SCALE_fast = 0.88

# Views and their working files, in another folder where VIEWS_DIR is given
VIEWS_DIR ?= $(BUILD)/views/$(REVISION)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_STEM = $(VIEWS_DIR)/$(VIEWS_NAME)
VIEWS_PINS = views/$(VIEWS_NAME)_pins.csv

# Liberty model and port timing of a mode and corner. The functional models keep the names without a mode.
views_lib = $(VIEWS_STEM)$(subst _func_,_,_$(1)_)$(2).lib
views_timing = $(VIEWS_WORK)/port_timing_$(1)_$(2).csv
VIEWS_LIBS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_lib,$(mode),$(corner))))
VIEWS_TIMING = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_timing,$(mode),$(corner))))

VIEWS_FILES = $(VIEWS_STEM).gds $(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM)_pwr.v \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef) $(VIEWS_LIBS) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_STEM)_$(mode).sdc) $(VIEWS_STEM)_pins.csv $(VIEWS_STEM)_scan_chains.csv

VIEWS_ENV = THREADS=$(VIEWS_THREADS) VIEWS_NAME=$(VIEWS_NAME) VIEWS_ODB=$(VIEWS_ODB)
VIEWS_CORNER_ENV = CORNERS="$(VIEWS_CORNERS)" $(foreach corner,$(VIEWS_CORNERS),LIBS_$(corner)="$(VIEWS_LIBS_$(corner))" \
    SPEF_$(corner)=$(VIEWS_STEM)_$(corner).spef)

# Run the router on a script with its log, and tell how long it took
define views_router
@start=$$(date +%s); \
$(2) $(PNR_EXE) -exit scripts/views/$(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
grep "^views:" $(3); echo "views: $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: views views-check views-check-bad views-revision

views: views-revision $(VIEWS_FILES)
	@sha256sum --quiet -c $(VIEWS_WORK)/layout.sha || { echo "views: the layout changed while its views were made"; exit 1; }
	@ls -l $(VIEWS_FILES)

views-revision:
	@test -n "$(VIEWS_NAME)" || { echo "views: revision $(REVISION) sets no VIEWS_NAME_$(REVISION)"; exit 1; }

# Copy the merged GDS once every macro cell is found in it
$(VIEWS_STEM).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_WORK)
	@start=$$(date +%s); \
	python3 scripts/views/gds_cells.py $< $(DESIGN_NAME) $(MACRO_NAMES) > $(VIEWS_WORK)/gds_cells.txt 2>&1; status=$$?; \
	cat $(VIEWS_WORK)/gds_cells.txt; [ $$status -eq 0 ] || exit 1; \
	echo "views: gds_cells.py took $$(( $$(date +%s) - start )) s"
	cp $< $@

# Abstract, netlists and nominal parasitics
$(VIEWS_WORK)/nominal.spef: $(VIEWS_ODB) scripts/views/layout.tcl flow/lef_vias.tcl
	@mkdir -p $(VIEWS_WORK)
	sha256sum $(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_GDS) > $(VIEWS_WORK)/layout.sha
	$(call views_router,layout.tcl,$(VIEWS_ENV) VIEWS_OUT=$(VIEWS_DIR) NOMINAL_SPEF=$@ \
	    TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules,$(VIEWS_WORK)/layout.log)

$(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM)_pwr.v: $(VIEWS_WORK)/nominal.spef ;

# Parasitics of each corner
# The reset synchronizers stand in the netlist as modules of their own
VIEWS_KEPT_MODULES = u_core_reset u_fabric_reset
$(VIEWS_STEM)_%.spef: $(VIEWS_WORK)/nominal.spef scripts/views/corner_spef.py
	python3 scripts/views/corner_spef.py $< $@ $(VIEWS_SCALE_$*) --modules $(VIEWS_KEPT_MODULES)

# Liberty model of each mode and corner, with only that corner's libraries loaded
define views_model
$(call views_lib,$(1),$(2)): $(VIEWS_STEM)_$(2).spef $(VIEWS_SDC) scripts/views/timing_model.tcl scripts/views/model_constraints.tcl
	$$(call views_router,timing_model.tcl,$$(VIEWS_ENV) CONSTRAINT_MODE=$(1) CORNER=$(2) CORNER_LIBS="$$(VIEWS_LIBS_$(2))" \
	    CORNER_SPEF=$$< MODEL_SDC=$$(VIEWS_SDC) MODEL_LIB=$$@,$$(VIEWS_WORK)/model_$(1)_$(2).log)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# Standalone constraints of each mode, read back in a session that sources nothing
$(VIEWS_STEM)_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef) $(VIEWS_SDC) scripts/views/mode_timing.tcl
	$(call views_router,mode_timing.tcl,$(VIEWS_ENV) $(VIEWS_CORNER_ENV) CONSTRAINT_MODE=$* SDC_IN=$(VIEWS_SDC) \
	    SDC_OUT=$@ SLACKS=$(VIEWS_WORK)/slacks_$*.csv,$(VIEWS_WORK)/sdc_$*.log)
	$(call views_router,mode_timing.tcl,$(VIEWS_ENV) $(VIEWS_CORNER_ENV) SDC_IN=$@ \
	    SLACKS=$(VIEWS_WORK)/slacks_$*_readback.csv,$(VIEWS_WORK)/sdc_$*_readback.log)

# Pin order from the final DEF
$(VIEWS_STEM)_pins.csv: $(VIEWS_DEF) scripts/views/pin_order.py
	python3 scripts/views/pin_order.py $< $@ --source "the final DEF, whose pins every revision keeps"

# Chain description: every chain's elements in shift order, traced in the final layout by the script that
# the scan shift check (check-scan) runs and simulates on the same layout
$(VIEWS_STEM)_scan_chains.csv: $(VIEWS_ODB) scripts/scan_order.tcl
	@mkdir -p $(VIEWS_WORK)
	@start=$$(date +%s); \
	LAYOUT_DB=$(VIEWS_ODB) SCAN_ORDER=$(VIEWS_WORK)/scan_order.txt SCAN_MEMBERS=$@ SCAN_NETLIST= \
	    $(PNR_EXE) -threads $(VIEWS_THREADS) -exit scripts/scan_order.tcl > $(VIEWS_WORK)/scan_chains.log 2>&1 || \
	    { tail -20 $(VIEWS_WORK)/scan_chains.log; rm -f $@; exit 1; }; \
	grep "^scan order:" $(VIEWS_WORK)/scan_chains.log; echo "views: scan_order.tcl took $$(( $$(date +%s) - start )) s"

# Port timing of the routed block at each mode and corner, each from wires extracted afresh in a session of its own
define views_port_timing
$(call views_timing,$(1),$(2)): $(VIEWS_ROUTED_DB) $(VIEWS_SDC) scripts/views/port_timing.tcl flow/lef_vias.tcl \
    scripts/views/model_constraints.tcl scripts/views/corner_spef.py
	@mkdir -p $$(VIEWS_WORK)
	$$(call views_router,port_timing.tcl,THREADS=$$(VIEWS_THREADS) CONSTRAINT_MODE=$(1) CORNER_LIBS="$$(VIEWS_LIBS_$(2))" \
	    ROUTED_DB=$$(VIEWS_ROUTED_DB) ROUTED_SPEF=$$(VIEWS_WORK)/routed_$(1)_$(2).spef SPEF_SCALE=$$(VIEWS_SCALE_$(2)) \
	    KEPT_MODULES="$$(VIEWS_KEPT_MODULES)" \
	    MODEL_SDC=$$(VIEWS_SDC) TECH_LEF=$$(PLATFORM_DIR)/lef/sg13g2_tech.lef RCX_RULES=$$(PLATFORM_DIR)/rcx_patterns.rules \
	    PORT_TIMING=$$@,$$(VIEWS_WORK)/port_timing_$(1)_$(2).log)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_port_timing,$(mode),$(corner)))))

# Agreement of the views with each other and with the layout
VIEWS_CHECK = python3 scripts/views/check_views.py

# An arc may exceed the block's own timing by a bounded figure, in the pessimistic direction only, with
# entries MODE:PORTS:CHECK=NS. None is needed: on release 1.1's layout r11_5, whose input ports drove their gates
# without a buffer, the setup arcs of ahb_haddr, the shift hold of res_tready and the shift clock to output of
# scan_out came out longer in the models; with the port buffers of the ECO stage every arc agrees within the
# tolerance (run record_1_1).
VIEWS_CHECK_ALLOW =
VIEWS_CHECK_ARGS = --lef $(VIEWS_STEM).lef --def $(VIEWS_DEF) --netlists $(VIEWS_STEM).v $(VIEWS_STEM)_pwr.v $(VIEWS_NETLIST) \
    --pins $(VIEWS_STEM)_pins.csv --committed-pins $(VIEWS_PINS) \
    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
        --model $(mode) $(corner) $(call views_lib,$(mode),$(corner)) $(call views_timing,$(mode),$(corner)))) \
    --sdc $(foreach mode,$(VIEWS_MODES),$(VIEWS_STEM)_$(mode).sdc) \
    --slacks $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/slacks_$(mode).csv $(VIEWS_WORK)/slacks_$(mode)_readback.csv) \
    --spef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef=$(VIEWS_SCALE_$(corner))) \
    --allow $(VIEWS_CHECK_ALLOW)

views-check: views $(VIEWS_TIMING)
	@sha256sum --quiet -c $(VIEWS_WORK)/layout.sha || { echo "views-check: the views are older than the layout"; exit 1; }
	$(VIEWS_CHECK) $(VIEWS_CHECK_ARGS)

# Faults planted one at a time in copies of the views, each with the file it replaces and the failure that names it
VIEWS_BAD = $(VIEWS_DIR)/bad
VIEWS_BAD_FAULTS = lef_port liberty_arc liberty_hold_fast recovery_label sdc_source pin_direction
VIEWS_BAD_FILE_lef_port = $(VIEWS_STEM).lef
VIEWS_BAD_FILE_liberty_arc = $(call views_lib,func,typ)
VIEWS_BAD_FILE_liberty_hold_fast = $(call views_lib,func,fast)
VIEWS_BAD_FILE_recovery_label = $(call views_lib,shift,slow)
VIEWS_BAD_FILE_sdc_source = $(VIEWS_STEM)_func.sdc
VIEWS_BAD_FILE_pin_direction = $(VIEWS_STEM)_pins.csv
VIEWS_BAD_SEEN_lef_port = ports netlist.*extra \['res_tlast'\]
VIEWS_BAD_SEEN_liberty_arc = timing func typ
VIEWS_BAD_SEEN_liberty_hold_fast = timing func fast
VIEWS_BAD_SEEN_recovery_label = timing coverage shift slow.*rst_fabric_n clk_fabric recovery rise
VIEWS_BAD_SEEN_sdc_source = standalone $(VIEWS_NAME)_func.sdc
VIEWS_BAD_SEEN_pin_direction = ports pin order

# Check the views with one file swapped for its faulty copy, and require the failure
define views_bad_check
	@$(VIEWS_CHECK) $(patsubst $(VIEWS_BAD_FILE_$(1)),$(VIEWS_BAD)/$(1)/$(notdir $(VIEWS_BAD_FILE_$(1))),$(VIEWS_CHECK_ARGS)) \
	    > $(VIEWS_BAD)/$(1).log 2>&1 && { echo "views-check-bad: $(1) passed"; exit 1; } || true
	@grep -q "^FAIL $(VIEWS_BAD_SEEN_$(1))" $(VIEWS_BAD)/$(1).log || { echo "views-check-bad: $(1) not caught"; exit 1; }
	@echo "views-check-bad: $(1) caught"

endef

views-check-bad: views $(VIEWS_TIMING)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@for fault in $(VIEWS_BAD_FAULTS); do \
	    python3 scripts/views/plant_fault.py $$fault $(VIEWS_DIR) $(VIEWS_NAME) $(VIEWS_BAD)/$$fault || exit 1; \
	done
	$(foreach fault,$(VIEWS_BAD_FAULTS),$(call views_bad_check,$(fault)))
	@grep -h "^FAIL" $(foreach fault,$(VIEWS_BAD_FAULTS),$(VIEWS_BAD)/$(fault).log) | cut -c1-200
	@echo "views-check-bad: inputs driven in the model's constraints"
	@printf 'source %s\nset_drive 0.5 [all_inputs]\n' $(abspath $(VIEWS_SDC)) > $(VIEWS_BAD)/driven.sdc
	@! $(VIEWS_ENV) CONSTRAINT_MODE=func CORNER=typ CORNER_LIBS="$(VIEWS_LIBS_typ)" CORNER_SPEF=$(VIEWS_STEM)_typ.spef \
	    MODEL_SDC=$(VIEWS_BAD)/driven.sdc MODEL_LIB=$(VIEWS_BAD)/driven.lib $(PNR_EXE) -exit scripts/views/timing_model.tcl \
	    > $(VIEWS_BAD)/driven.log 2>&1 || { echo "views-check-bad: the driven model was written"; exit 1; }
	@grep "^views: inputs with a driver" $(VIEWS_BAD)/driven.log | cut -c1-160 || { echo "views-check-bad: input drive not caught"; exit 1; }
	@echo "views-check-bad: every planted fault was caught"
