# Papakura-TRQ build

include tools/tools.mk
include flow/flow.mk
include flow/finish.mk
include tests/scan/scan.mk
include tests/reset/reset.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

RUNS := $(shell python3 -c "import json; print(' '.join('\"' + p + '\"' for p in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_BUILD := build/bench

.PHONY: all test bench bench-sim cases-check model-check signoff-function signoff signoff-early equiv help pad-list

all: flow

# Landing checks, as continuous integration runs them
test:
	bash scripts/run_checks.sh

# Reference model self-checks and the committed cases against their generator
model-check:
	python3 model/test_model.py

cases-check:
	rm -rf build/cases && python3 tests/cases/gen_cases.py build/cases > /dev/null
	diff -r -x gen_cases.py -x __pycache__ build/cases tests/cases
	@echo "cases: committed cases equal the generator's output"

# Testbench on the RTL in Verilator, every run of design.json
bench:
	bash scripts/run_bench.sh verilator

# Testbench on the RTL in the four-state simulator
bench-sim:
	bash scripts/run_bench.sh four-state

# Pad list of the stitched layout, checked against the pad plan
PAD_DEF ?= $(FLOW_BUILD)/scan_stitch/trq_chip.def
PAD_LIST ?= $(FLOW_BUILD)/pad_list.txt

pad-list: $(FLOW_BUILD)/scan_stitch/trq_chip.odb
	python3 scripts/pad_list.py $(PAD_DEF) $(PAD_LIST)

# Sign-off groups that need only the sources
signoff-function:
	signoff run signoff/trq_chip.toml --only lock,design,bench,mutants -j 8 --out build/signoff/function

# Constraints and taps on the placed layout
signoff-early: flow-early

# Whole sign-off of the final layout
signoff: flow-final
	signoff run signoff/trq_chip.toml --out build/signoff/trq_chip
