# Awka-AME

.DEFAULT_GOAL := help
PYTHON ?= python3

include flow/flow.mk

.PHONY: help cases model-test bench bench-four-state signoff-ci signoff ci

help:
	@echo "make cases        regenerate tests/cases from the model"
	@echo "make model-test   unit tests of the model"
	@echo "make bench        every testbench run in Verilator"
	@echo "make synth floorplan pdn scan place ir check-floorplan"
	@echo "make ci           what CI runs"
	@echo "make signoff      full sign-off from a clean build"

# Model and cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Testbench
bench:
	tb/run.sh

bench-four-state:
	tb/run.sh --four-state
