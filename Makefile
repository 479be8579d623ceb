SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build

.PHONY: test lint cmodel cases pins unit tb icarus budgets synth pack mutants \
        model full fullload ooc gate clean-build

# CI entry point
test:
	tools/run_checks.sh

lint:
	tools/lint.sh

cmodel:
	$(MAKE) -C model test

cases:
	tools/gen_cases.sh

pins:
	tools/test_pinplan.sh

unit:
	tools/run_unit.sh

tb:
	python3 tools/run_tb.py --coverage --jobs 2

icarus:
	python3 tools/run_tb.py --icarus

budgets:
	python3 doc/budgets.py

synth:
	tools/flow.sh synth

pack:
	tools/flow.sh pack

mutants:
	python3 tools/mutants.py run

# OUTSIDE CI
model:
	$(MAKE) -C protocol model

full:
	tools/flow.sh full

gate:
	python3 tools/run_tb.py --gate --build $(BUILD)/gate --timeout 14400

fullload:
	tools/gen_cases.sh --full-load $(BUILD)/fullload
	python3 tools/run_tb.py --build $(BUILD)/fullload/tb --timeout 14400 --jobs 2 \
	  --plusarg +occupancy_probe=26 \
	  $(BUILD)/fullload/full_load_120 $(BUILD)/fullload/full_load_140

ooc:
	tools/ooc_store.sh
	tools/ooc_front.sh
	tools/ooc_query.sh
	tools/ooc_io.sh
