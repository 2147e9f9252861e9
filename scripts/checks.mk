# Own checks: control outputs, scan shift and clock tree

CHECK_BUILD = $(BUILD)/checks
include tools/checks.mk

# Inputs, each one that an earlier stage has left
CONTROL_NETLIST ?= $(NETLIST)
SCAN_LAYOUT ?= $(BUILD)/gds/$(RESULTS)/6_final.odb
SCAN_REPORT ?= $(BUILD)/place/$(subst results/,reports/,$(RESULTS))/scan_chains.txt
CLOCK_LAYOUT ?= $(firstword $(wildcard $(ECO_DB) $(ROUTE_DB)) $(CTS_DB))
CLOCK_SDC ?= constraints/bandaisan_mtr.sdc
HOLD_CELL_NAMES ?= hold*
HOLD_CELL_MASTERS ?= sg13g2_dlygate*

CHECK_ENV = CHECK_BUILD=$(CHECK_BUILD) SIMULATOR="$(CHECK_SIMULATOR)" SIMULATOR_GATE_OPTIONS="$(CHECK_GATE_OPTIONS)" \
    ROUTER="$(CHECK_ROUTER)"
CLOCK_ENV = LAYOUT_DB=$(CLOCK_LAYOUT) CHECK_SDC=$(CLOCK_SDC) HOLD_CELL_NAMES='$(HOLD_CELL_NAMES)' HOLD_CELL_MASTERS='$(HOLD_CELL_MASTERS)'

CONTROL_CHECK = $(CHECK_ENV) python3 scripts/control_known.py --netlist $(CONTROL_NETLIST)
SCAN_CHECK = $(CHECK_ENV) python3 scripts/scan_shift.py --layout $(SCAN_LAYOUT) --report $(SCAN_REPORT)
CLOCK_CHECK = $(CLOCK_ENV) $(call check_router_logged,scripts/clock_tree.tcl,$(CHECK_BUILD)/clock/clock_tree.log)

.PHONY: own-checks own-checks-bad check-control check-scan check-clock check-control-bad check-scan-bad check-clock-bad

check-control:
	@mkdir -p $(CHECK_BUILD)
	$(CONTROL_CHECK)

check-scan:
	@mkdir -p $(CHECK_BUILD)
	$(SCAN_CHECK)

check-clock:
	@mkdir -p $(CHECK_BUILD)/clock
	$(CLOCK_CHECK)

# Run every check, even after one has failed
own-checks:
	@mkdir -p $(CHECK_BUILD)/clock
	@failed=""; \
	$(CONTROL_CHECK) || failed="$$failed control"; \
	$(SCAN_CHECK) || failed="$$failed scan"; \
	$(CLOCK_CHECK) || failed="$$failed clock"; \
	echo "own-checks: failed:$${failed:- none}"; \
	test -z "$$failed"

# Show that each check fails on its deliberately bad input
own-checks-bad: check-control-bad check-scan-bad check-clock-bad

check-control-bad:
	@mkdir -p $(CHECK_BUILD)/control_bad
	@$(CHECK_ENV) python3 scripts/control_known.py --folder control_bad --skip-rtl --netlist $(CONTROL_NETLIST) \
	    --edit tests/cases/unknown_irq.tcl > $(CHECK_BUILD)/control_bad/result.log 2>&1 && \
	    { echo "check-control-bad: the check passed"; exit 1; } || true
	@grep -q "^  netlist FAIL irq:" $(CHECK_BUILD)/control_bad/result.log || { echo "check-control-bad: irq not caught"; exit 1; }
	@echo "check-control-bad: the floating irq flop was caught"

check-scan-bad:
	@mkdir -p $(CHECK_BUILD)/scan_bad
	@$(CHECK_ENV) python3 scripts/scan_shift.py --folder scan_bad --layout $(SCAN_LAYOUT) --report $(SCAN_REPORT) \
	    --edit tests/cases/scan_enable_cut.tcl > $(CHECK_BUILD)/scan_bad/result.log 2>&1 && \
	    { echo "check-scan-bad: the check passed"; exit 1; } || true
	@grep -q "^  shift FAIL chain_5:" $(CHECK_BUILD)/scan_bad/result.log || { echo "check-scan-bad: chain 5 not caught"; exit 1; }
	@echo "check-scan-bad: the flop with its scan enable cut was caught"

check-clock-bad:
	@mkdir -p $(CHECK_BUILD)/clock_bad
	@$(CLOCK_ENV) LAYOUT_EDIT=tests/cases/bad_clock_tree.tcl $(CHECK_ROUTER) scripts/clock_tree.tcl \
	    > $(CHECK_BUILD)/clock_bad/result.log 2>&1 && { echo "check-clock-bad: the check passed"; exit 1; } || true
	@for name in clk_core_registers clk_core_skew clk_core_sram_lead clk_core_transition hold_buffers; do \
	    grep -q "^FAIL $$name" $(CHECK_BUILD)/clock_bad/result.log || { echo "check-clock-bad: $$name not caught"; exit 1; }; \
	done
	@echo "check-clock-bad: every planted fault was caught"
