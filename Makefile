# Bandaisan-MTR build

DESIGN_CONFIG := $(CURDIR)/flow/config.mk
BUILD := build
THREADS ?= 8
include $(DESIGN_CONFIG)
include tools/tools.mk

# RTL as the design description lists it
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
NETLIST = $(BUILD)/synth/netlist/$(DESIGN_NAME).v
RESULTS = results/$(PLATFORM)/$(DESIGN_NAME)/base
FLOORPLAN_DB = $(BUILD)/floorplan/$(RESULTS)/2_floorplan.odb
PLACE_DB = $(BUILD)/place/$(RESULTS)/3_place.odb
PLACE_DEF = $(BUILD)/place/$(RESULTS)/3_place.def
CTS_DB = $(BUILD)/cts/$(RESULTS)/4_cts.odb
GRT_DB = $(BUILD)/grt/$(RESULTS)/5_1_grt.odb
ROUTE_DB = $(BUILD)/route/$(RESULTS)/5_route.odb
ECO_DB = $(BUILD)/eco/$(RESULTS)/5_route.odb
GDS = $(BUILD)/gds/$(RESULTS)/6_final.gds
FINAL_DEF = $(BUILD)/gds/$(RESULTS)/6_final.def
FLOW_SETTINGS = flow/config.mk flow/lookup.tcl constraints/bandaisan_mtr.sdc

# Run the stock flow's steps in one stage's own folder
define flow_steps
$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
    NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) $(2)
endef

# Seed a stage's folder with the previous stage's database and constraints
define seed
mkdir -p $(BUILD)/$(1)/$(RESULTS)
cp $(2) $(BUILD)/$(1)/$(RESULTS)/
cp $(basename $(2)).sdc $(BUILD)/$(1)/$(RESULTS)/
endef

.PHONY: synth floorplan place cts grt route eco gds equiv timing clocks congestion check check-bad early picture cell-kinds area-units repair-buffers \
    routed-picture route-checks ci-flow signoff signoff-base signoff-xt clean FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DEF)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
gds: $(GDS)

# Redo a stage only when the content of its inputs changes
.SECONDEXPANSION:
$(BUILD)/stamps/%.sha: FORCE $$(STAGE_INPUTS_$$*)
	@scripts/stamp.sh $@ $(STAGE_INPUTS_$*)

STAGE_INPUTS_synth = $(RTL_FILES) constraints/bandaisan_mtr.sdc tools/synth.tcl tools/tools.mk
$(NETLIST): $(BUILD)/stamps/synth.sha
	mkdir -p $(BUILD)/synth
	DESIGN_TOP=$(DESIGN_NAME) SYNTH_OUT=$(BUILD)/synth PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    THREADS=$(THREADS) SDC_FILE=constraints/bandaisan_mtr.sdc RTL_FILES="$(RTL_FILES)" \
	    $(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(BUILD)/synth/synth.log
	mkdir -p $(BUILD)/synth/reference
	$(EQUIV_REFERENCE) $(RTL_FILES) > $(BUILD)/synth/reference.log 2>&1

STAGE_INPUTS_floorplan = $(NETLIST) $(FLOW_SETTINGS) flow/floorplan.tcl flow/scan_followers.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/tracks.tcl
$(FLOORPLAN_DB): $(BUILD)/stamps/floorplan.sha
	rm -rf $(BUILD)/floorplan
	mkdir -p $(BUILD)/floorplan/$(RESULTS)
	cp $(NETLIST) $(BUILD)/floorplan/$(RESULTS)/1_2_yosys.v
	cp constraints/bandaisan_mtr.sdc $(BUILD)/floorplan/$(RESULTS)/1_2_yosys.sdc
	$(call flow_steps,floorplan,do-1_synth do-floorplan)

STAGE_INPUTS_place = $(FLOORPLAN_DB) $(FLOW_SETTINGS) flow/pins.tcl flow/scan_followers.tcl flow/scan_stitch.tcl flow/place.tcl flow/tie_pairs.tcl flow/gap_density.tcl
$(PLACE_DEF): $(BUILD)/stamps/place.sha
	rm -rf $(BUILD)/place
	$(call seed,place,$(FLOORPLAN_DB))
	$(call flow_steps,place,do-place)
	LAYOUT_DB=$(PLACE_DB) LAYOUT_DEF=$@ $(PNR_EXE) -exit scripts/write_def.tcl > $(BUILD)/place/write_def.log 2>&1

$(PLACE_DB): $(PLACE_DEF) ;

STAGE_INPUTS_cts = $(PLACE_DB) $(FLOW_SETTINGS) flow/cts_pre.tcl flow/cts_post.tcl flow/sram_clock_trim.tcl \
    flow/sram_clock_leaves.tcl flow/clock_row_crossings.tcl flow/scan_follower_revert.tcl tools/tools.mk
$(CTS_DB): $(BUILD)/stamps/cts.sha
	rm -rf $(BUILD)/cts
	$(call seed,cts,$(PLACE_DB))
	$(call flow_steps,cts,do-cts)

STAGE_INPUTS_grt = $(CTS_DB) $(FLOW_SETTINGS) flow/global_route.tcl tools/tools.mk
$(GRT_DB): $(BUILD)/stamps/grt.sha
	rm -rf $(BUILD)/grt
	$(call seed,grt,$(CTS_DB))
	$(call flow_steps,grt,do-5_1_grt)

STAGE_INPUTS_route = $(GRT_DB) $(FLOW_SETTINGS)
$(ROUTE_DB): $(BUILD)/stamps/route.sha
	rm -rf $(BUILD)/route
	$(call seed,route,$(GRT_DB))
	$(call flow_steps,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

STAGE_INPUTS_eco = $(ROUTE_DB) $(FLOW_SETTINGS) flow/eco.tcl flow/eco_load.tcl flow/sram_clock_retrim.tcl flow/register_clock_retrim.tcl \
    flow/sram_clock_leaves.tcl flow/lef_vias.tcl
$(ECO_DB): $(BUILD)/stamps/eco.sha
	rm -rf $(BUILD)/eco
	mkdir -p $(BUILD)/eco/$(RESULTS)
	cp $(basename $(ROUTE_DB)).sdc $(BUILD)/eco/$(RESULTS)/
	ECO_INPUT=$(ROUTE_DB) ECO_OUTPUT=$@ ECO_SPEF=$(basename $(ECO_DB)).spef ECO_DRC=$(BUILD)/eco/eco_drc.rpt \
	    PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SYNTH_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef NUM_CORES=$(THREADS) \
	    $(PNR_EXE) -exit flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -20 $(BUILD)/eco/eco.log; exit 1)
	grep -E "^(eco:|worst slack)" $(BUILD)/eco/eco.log

STAGE_INPUTS_gds = $(ECO_DB) $(FLOW_SETTINGS)
$(GDS): $(BUILD)/stamps/gds.sha
	rm -rf $(BUILD)/gds
	$(call seed,gds,$(ECO_DB))
	$(call flow_steps,gds,do-finish do-gds)

$(FINAL_DEF): $(GDS) ;

# Prove the netlist against the RTL
equiv: $(NETLIST)
	cd $(realpath $(BUILD)/synth) && $(EQUIV_CHECK) equiv.yaml

# Functional timing of the placed design at the slow corner
timing: $(PLACE_DB)
	CONSTRAINT_MODE=func LAYOUT_DB=$(PLACE_DB) $(PNR_EXE) -exit scripts/placed_timing.tcl > $(BUILD)/place/timing.txt 2>&1
	grep -E "^(wns|tns)" $(BUILD)/place/timing.txt

# Clock tree figures, by default of the tree stage on placement wires
CLOCK_DB ?= $(CTS_DB)
CLOCK_WIRES ?= placement
clocks: $(CLOCK_DB)
	CONSTRAINT_MODE=func SRAM_DIR=$(SRAM_DIR) PARASITICS=$(CLOCK_WIRES) LAYOUT_DB=$(CLOCK_DB) \
	    $(PNR_EXE) -exit scripts/clock_report.tcl > $(dir $(CLOCK_DB))clocks.txt 2>&1
	grep -E "^(clock|sram|hold)" $(dir $(CLOCK_DB))clocks.txt

# Congestion of a global route over the placed design, before the clock tree
congestion: $(PLACE_DB)
	THREADS=$(THREADS) LAYOUT_DB=$(PLACE_DB) REPORT=$(CURDIR)/$(BUILD)/place/congestion.rpt \
	    $(PNR_EXE) -exit scripts/congestion.tcl > $(BUILD)/place/congestion.log 2>&1
	sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD)/place/congestion.log

# Hold the placed design to the floorplan and scan targets
check: $(PLACE_DB)
	CHECK_LAYOUT=$(PLACE_DB) $(PNR_EXE) -exit scripts/check_floorplan.tcl

# Show that the check catches a deliberately broken floorplan
check-bad: $(PLACE_DB)
	CHECK_LAYOUT=$(PLACE_DB) CHECK_EDIT=tests/cases/bad_floorplan.tcl \
	    $(PNR_EXE) -exit scripts/check_floorplan.tcl > $(BUILD)/place/check_bad.log 2>&1 || true
	@for name in macro_orientation pin_sides scan_chains signal_layers; do \
	    grep -q "^FAIL $$name" $(BUILD)/place/check_bad.log || { echo "check-bad: $$name not caught"; exit 1; }; \
	done
	@echo "check-bad: every planted fault was caught"

# Constraints and taps of the placed design against the sign-off limits
early: $(PLACE_DEF)
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --out $(BUILD)/signoff/early_place --early $(PLACE_DEF)

# Pictures of the layout
define layout_picture
mkdir -p runs
QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(1) PICTURE=$(CURDIR)/runs/$(2) PICTURE_VIEW=$(3) PICTURE_SCALE=$(4) \
    PICTURE_HIDDEN_LAYERS="$(5)" openroad -gui -exit scripts/layout_picture.tcl > $(BUILD)/$(basename $(2))_picture.log 2>&1
endef

# Placed cell density, routed wires, and the routed layout without the
# Metal5 that covers the macros, small enough for the README
picture: $(PLACE_DEF)
	$(call layout_picture,$(PLACE_DEF),placed.png,density,10,)

routed-picture: $(FINAL_DEF)
	$(call layout_picture,$(FINAL_DEF),routed.png,wires,4,)
	$(call layout_picture,$(FINAL_DEF),floorplan.png,wires,8,Metal4 Metal5 TopMetal1 TopMetal2)

# Standard-cell area and cells by unit, from a synthesis that keeps the units apart
UNIT_MODULES = lane pfb_filter fft256 bin_delay derotator accumulator drift_tracker readout correction_port \
    complex_multiply vector_normalize cross_product ratio_divider result_fifo measure_ctrl reg_bank ahb_slave \
    coef_store frame_sync lane_input
area-units: $(RTL_FILES) constraints/bandaisan_mtr.sdc
	mkdir -p $(BUILD)/units
	DESIGN_TOP=$(DESIGN_NAME) SYNTH_OUT=$(BUILD)/units PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    THREADS=$(THREADS) SDC_FILE=constraints/bandaisan_mtr.sdc RTL_FILES="$(RTL_FILES)" UNIT_MODULES="$(UNIT_MODULES)" \
	    $(SYNTHESIZE_UNITS) > $(BUILD)/units/units.log 2>&1 || (tail -20 $(BUILD)/units/units.log; exit 1)
	python3 scripts/area_by_unit.py $(BUILD)/units/units.log --csv $(BUILD)/units/units.csv

# Nets that carry the buffers of timing repair at placement
repair-buffers: $(PLACE_DB)
	mkdir -p $(BUILD)/repair_buffers
	LAYOUT_DB=$(PLACE_DB) BUFFER_PATTERN='rebuffer*' BUFFER_LIST=$(BUILD)/repair_buffers/buffers.tsv \
	    REGISTER_LIST=$(BUILD)/repair_buffers/registers.tsv $(PNR_EXE) -exit scripts/repair_buffers.tcl \
	    > $(BUILD)/repair_buffers/list.log 2>&1 || (tail -20 $(BUILD)/repair_buffers/list.log; exit 1)
	python3 scripts/repair_buffer_sources.py $(BUILD)/repair_buffers/buffers.tsv $(BUILD)/repair_buffers/registers.tsv \
	    $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Cells that each layout stage added to the synthesized netlist, by kind
CELL_STAGES = place:$(PLACE_DB) cts:$(CTS_DB) grt:$(GRT_DB) route:$(ROUTE_DB) eco:$(ECO_DB) final:$(basename $(FINAL_DEF)).odb
cell-kinds: $(FINAL_DEF)
	mkdir -p $(BUILD)/cells
	CELL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	    LAYOUT_DB=$(NETLIST) CELL_LIST=$(BUILD)/cells/synth.txt $(PNR_EXE) -exit scripts/cell_list.tcl > $(BUILD)/cells/synth.log 2>&1
	@for entry in $(CELL_STAGES); do \
	    stage=$${entry%%:*}; \
	    LAYOUT_DB=$${entry#*:} CELL_LIST=$(BUILD)/cells/$$stage.txt $(PNR_EXE) -exit scripts/cell_list.tcl \
	        > $(BUILD)/cells/$$stage.log 2>&1 || exit 1; \
	    tail -1 $(BUILD)/cells/$$stage.log; \
	done
	python3 scripts/cell_kinds.py --synth $(BUILD)/cells/synth.txt \
	    $(foreach entry,$(CELL_STAGES),--stage $(firstword $(subst :, ,$(entry)))=$(BUILD)/cells/$(firstword $(subst :, ,$(entry))).txt)

# Hold the routed layout to its constraints and build rules in both modes
route-checks: $(ECO_DB)
	@for mode in func shift; do \
	    echo "route-checks: mode $$mode"; \
	    CONSTRAINT_MODE=$$mode CHECK_SDC=constraints/bandaisan_mtr.sdc SRAM_DIR=$(SRAM_DIR) LAYOUT_DB=$(ECO_DB) \
	        ROUTE_DRC=$(BUILD)/eco/eco_drc.rpt PENDING=signoff/pending SPEF_OUT=$(BUILD)/eco/checks_$$mode.spef \
	        $(PNR_EXE) -exit scripts/flow_checks.tcl > $(BUILD)/eco/checks_$$mode.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|checks:)" $(BUILD)/eco/checks_$$mode.log; \
	    if grep -E "not found|no match" $(BUILD)/eco/checks_$$mode.log; then \
	        echo "route-checks: a constraint matches nothing in mode $$mode"; exit 1; fi; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Continuous integration of the layout: the full flow through detailed
# routing and its checks, the early sign-off of the placed DEF, and the
# synthesized netlist proved against the RTL. CI proves the routed netlists
# afterwards (ci.mk).
ci-flow: route-checks
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --out $(BUILD)/signoff/ci_early --early $(PLACE_DEF)
	$(MAKE) equiv

# The project's own checks
include scripts/checks.mk

# Sign-off: every level built to GDS, the project's own checks, then the whole sign-off run
# Both revisions one after the other, or side by side with SIGNOFF_JOBS=2,
# where each sign-off run takes SIGNOFF_THREADS cores
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 1
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_OWN_CHECKS = own-checks check views-check equiv-route equiv-route-rtl
XT_SIGNOFF_OWN_CHECKS = xt-route-checks xt-frozen-check xt-equiv xt-equiv-rtl \
    "check-clock CLOCK_LAYOUT=$(XT_ECO_DB) CLOCK_SDC=$(XT_SDC) CHECK_BUILD=$(BUILD)/checks_xt" \
    "check-scan SCAN_LAYOUT=$(XT_FINAL).odb CHECK_BUILD=$(BUILD)/checks_xt"
signoff:
	$(MAKE) $(GDS) $(XT_GDS)
	@status=0; \
	if [ $(SIGNOFF_JOBS) -gt 1 ]; then \
	    $(MAKE) -j1 signoff-base > $(BUILD)/signoff-base.log 2>&1 & base=$$!; \
	    $(MAKE) -j1 signoff-xt > $(BUILD)/signoff-xt.log 2>&1 & xt=$$!; \
	    wait $$base || status=1; \
	    wait $$xt || status=1; \
	    grep -h -E "^(SIGNOFF|signoff:|own-checks:|views-check:)" $(BUILD)/signoff-base.log $(BUILD)/signoff-xt.log; \
	else \
	    $(MAKE) signoff-base || status=1; \
	    $(MAKE) signoff-xt || status=1; \
	fi; \
	exit $$status

# Sign-off of one revision: its views, its own checks, then the whole sign-off run
define signoff_revision
status=0; \
for target in $(2); do \
    $(MAKE) $$target || { echo "signoff: own check $$target failed"; status=1; }; \
done; \
signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(3) $(SIGNOFF_FLAGS) || status=1; \
exit $$status
endef

signoff-base: $(GDS) views
	@$(call signoff_revision,$(DESIGN_NAME),$(SIGNOFF_OWN_CHECKS),full)

signoff-xt: $(XT_GDS)
	$(MAKE) views REVISION=xt
	@$(call signoff_revision,$(XT_NAME),$(XT_SIGNOFF_OWN_CHECKS) "views-check REVISION=xt",full_xt)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/grt $(BUILD)/route $(BUILD)/eco $(BUILD)/gds \
	    $(BUILD)/stamps

# Extended-temperature revision and hand-off views
include xt.mk
include views.mk

# Continuous integration
include ci.mk

# The kit's extra DRC rules, which the sign-off command leaves out of a release of over 10,000 cells: each
# revision's configuration with extra_rules set, DRC alone. The longest deck runs on one core for about two
# hours (run drc_extra_1), so neither CI nor make signoff runs it.
drc_extra_config = $(BUILD)/drc_extra/$(1).toml
define drc_extra
	@mkdir -p $(BUILD)/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(1).toml > $(call drc_extra_config,$(1))
	@grep -q '^extra_rules = true$$' $(call drc_extra_config,$(1)) || { echo "drc-extra: signoff/$(1).toml sets no extra_rules"; exit 1; }
	signoff run $(call drc_extra_config,$(1)) --only drc -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/drc_extra_$(1)
endef

.PHONY: drc-extra drc-extra-xt
drc-extra: $(GDS)
	$(call drc_extra,$(DESIGN_NAME))

drc-extra-xt: $(XT_GDS)
	$(call drc_extra,$(XT_NAME))

# Clock offset that chain 0 allows between the clock ports while shifting, from a final layout and the
# wires that its sign-off run extracted, at the slow and fast corners, each in a session of its own
SHIFT_OFFSET_LAYOUT ?= $(BUILD)/gds/$(RESULTS)/6_final.odb
SHIFT_OFFSET_RUN ?= $(BUILD)/signoff/full
SHIFT_OFFSET_SDC ?= constraints/bandaisan_mtr.sdc
SHIFT_OFFSET_OUT ?= $(BUILD)/shift_offset/$(notdir $(SHIFT_OFFSET_RUN))
SHIFT_OFFSET_LIBS_slow = $(SYNTH_LIBS)
SHIFT_OFFSET_LIBS_fast = $(FAST_LIBS)
SHIFT_OFFSET_SPEF_slow = slow_1p08V_125C
SHIFT_OFFSET_SPEF_fast = fast_1p32V_m40C
.PHONY: shift-offset
shift-offset:
	@mkdir -p $(SHIFT_OFFSET_OUT)
	@for corner in slow fast; do \
	    libs="$(SHIFT_OFFSET_LIBS_slow)"; spef=$(SHIFT_OFFSET_SPEF_slow); \
	    if [ $$corner = fast ]; then libs="$(SHIFT_OFFSET_LIBS_fast)"; spef=$(SHIFT_OFFSET_SPEF_fast); fi; \
	    CORNER_LIBS="$$libs" LAYOUT_DB=$(SHIFT_OFFSET_LAYOUT) SPEF=$(SHIFT_OFFSET_RUN)/parasitics/$$spef.spef \
	        SDC_FILES=$(SHIFT_OFFSET_SDC) LOCKUP_PIN=scan_lockup_0/Q CORNER=$$corner OFFSET_CSV=$(SHIFT_OFFSET_OUT)/$$corner.csv \
	        THREADS=$(THREADS) $(PNR_EXE) -exit scripts/shift_offset.tcl > $(SHIFT_OFFSET_OUT)/$$corner.log 2>&1 \
	        || { tail -5 $(SHIFT_OFFSET_OUT)/$$corner.log; exit 1; }; \
	    grep "^shift-offset:" $(SHIFT_OFFSET_OUT)/$$corner.log; \
	done
