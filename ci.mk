# Continuous integration: the test command of the README

.PHONY: ci ci-function

# Run the testbench, coverage and mutants under the sign-off command
ci-function:
	@echo "ci: testbench, coverage and mutants"
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function

# Run everything that CI holds the design to
ci: ci-function
	@echo "ci: flow at full size"
	$(MAKE) ci-flow
	@echo "ci: floorplan and scan targets"
	$(MAKE) check check-bad
	@echo "ci: control outputs and scan shift"
	$(MAKE) check-control check-scan
	@echo "ci: done"
