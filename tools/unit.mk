# Unit testbenches: make unit-NAME runs tests/unit/NAME in the simulator

SIMULATOR ?= poppy
UNIT_BUILD ?= build/unit
PYTHON ?= python3

unit-%:
	@echo "unit $*: generating vectors"
	@mkdir -p $(UNIT_BUILD)/$*
	@if [ -f tests/unit/$*/vectors.py ]; then $(PYTHON) tests/unit/$*/vectors.py $(UNIT_BUILD)/$*; fi
	@echo "unit $*: simulating"
	$(SIMULATOR) sim -f tests/unit/$*/files.f --top $*_tb --threads 2 --cache $(UNIT_BUILD)/$*/cache +vectors=$(UNIT_BUILD)/$*
