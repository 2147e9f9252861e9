# Top-level testbench in the simulator: make -f tools/bench.mk bench-NAME

SIMULATOR ?= poppy
BENCH_BUILD ?= build/bench
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DESIGN_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
MACRO_FILES = $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach macro,2P_512x32 2P_256x32 1P_256x64 1P_256x48 1P_512x64,$(SRAM_MODELS)/RM_IHPSG13_$(macro)_c2_bm_bist.v)

BENCH_RUNS = workload swapped_ref core_reset fabric_reset registers faults backpressure saturation tracking

.PHONY: bench-all
bench-all: $(addprefix bench-,$(BENCH_RUNS))
	@echo "bench: $(words $(BENCH_RUNS)) runs passed"

bench-%:
	@echo "bench $*: simulating"
	@mkdir -p $(BENCH_BUILD)
	$(SIMULATOR) sim +define+FUNCTIONAL --timescale 1ns/1ps $(MACRO_FILES) tb/models/sg13g2_slgcp_1.sv \
	    $(DESIGN_FILES) $(BENCH_FILES) --top bandaisan_mtr_tb --threads 2 --cache $(BENCH_BUILD)/cache \
	    +test=$* +period_ns=8 > $(BENCH_BUILD)/$*.log 2>&1 || (tail -20 $(BENCH_BUILD)/$*.log; exit 1)
	@tail -1 $(BENCH_BUILD)/$*.log
	@grep -q "^BENCH PASS" $(BENCH_BUILD)/$*.log
