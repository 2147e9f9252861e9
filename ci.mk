# Continuous integration: the test command of the README

.PHONY: ci ci-function ci-unit

CI_XT_TARGETS = equiv-route equiv-route-rtl equiv-route-rtl-bad xt xt-route-checks xt-frozen-check xt-frozen-check-bad xt-equiv \
    xt-equiv-rtl

# Run the testbench, coverage and mutants under the sign-off command
ci-function:
	@echo "ci: testbench, coverage and mutants"
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function

# Run every unit testbench
UNIT_BENCHES = $(notdir $(wildcard tests/unit/*))
ci-unit:
	@echo "ci: unit testbenches"
	@for bench in $(UNIT_BENCHES); do \
	    $(MAKE) -f tools/unit.mk unit-$$bench UNIT_BUILD=$(BUILD)/unit || exit 1; \
	done

# Run everything that CI holds the design to
ci: ci-function ci-unit
	@echo "ci: flow at full size"
	$(MAKE) ci-flow
	@echo "ci: routed netlist proofs and the extended-temperature revision"
	@for target in $(CI_XT_TARGETS); do \
	    start=$$(date +%s); \
	    $(MAKE) $$target || exit 1; \
	    echo "ci: $$target took $$(( $$(date +%s) - start )) s"; \
	done
	@echo "ci: hand-off views of the base and their agreement"
	$(MAKE) views-check views-check-bad
	@echo "ci: floorplan and scan targets"
	$(MAKE) check check-bad
	@echo "ci: control outputs, and scan shift in both revisions"
	$(MAKE) check-control check-scan
	$(MAKE) check-scan SCAN_LAYOUT=$(XT_FINAL).odb CHECK_BUILD=$(BUILD)/checks_xt
	@echo "ci: done"
