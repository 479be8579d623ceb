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

# The summary is printed even when a run fails. The model splits each run's loss into the
# forced share and the design's, and fails when a delivered line is missing or the two expect
# different records.
fullload:
	tools/gen_cases.sh --full-load $(BUILD)/fullload
	rm -f $(BUILD)/fullload/tb/full_load_120/report.txt $(BUILD)/fullload/tb/full_load_140/report.txt
	status=0; \
	python3 tools/run_tb.py --build $(BUILD)/fullload/tb --timeout 14400 --jobs 2 \
	  --plusarg +occupancy_probe=26 --plusarg +delivered \
	  $(BUILD)/fullload/full_load_120 $(BUILD)/fullload/full_load_140 || status=1; \
	for seed in 120 140; do \
	  echo "full_load_$$seed"; \
	  grep -E '^(input:|delivered )' $(BUILD)/fullload/tb/full_load_$$seed/report.txt | sed 's/^/  /'; \
	  $${MODEL_BUILD:-build/model}/jroi_model delivery full_load_$$seed --seed $$seed \
	    --testbench $(BUILD)/fullload/tb/full_load_$$seed/report.txt | sed 's/^/  /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

ooc:
	tools/ooc_store.sh
	tools/ooc_front.sh
	tools/ooc_query.sh
	tools/ooc_io.sh
