# Mesquite-PFCWD build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD := build
THREADS ?= 8

.PHONY: all lint model-test check ci signoff-function signoff-early clean

all: lint model-test

# Lint both levels
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module mesquite_top \
	  rtl/*.sv rtl/macros/*.sv tb/cells/*.sv
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module mesquite_port \
	  rtl/*.sv tb/cells/*.sv

# Reference model tests
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Function sign-off: lock, design description and testbench
signoff-function:
	signoff run signoff/mesquite_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Constraint sign-off before routing, on each placed level
signoff-early: early-port early-top

# Everything CI runs
check ci:
	$(PYTHON) scripts/ci_checks.py

clean:
	rm -rf $(BUILD)/*

include tb/bench.mk
include model/model.mk
include tools/tools.mk
