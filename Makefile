# Mesquite-PFCWD build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD := build
THREADS ?= 8
# Flags for the whole sign-off runs, such as --record, and their parallel jobs,
# which change no layout
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: all lint model-test check ci signoff-function signoff-early signoff signoff-port signoff-top clean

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

# Reset uses: a reset synchronizer's output only resets the registers it clears
RESET_USES_BOXES := --blackbox mesquite_port --blackbox fakeram7_256x256 --blackbox fakeregfile_128x64 --blackbox fakeregfile_64x64

.PHONY: reset-uses reset-uses-bad

reset-uses:
	$(PYTHON) scripts/reset_uses.py --top mesquite_port --work $(BUILD)/reset_uses/port \
	  --report $(BUILD)/reset_uses/port.txt rtl/*.sv tb/cells/*.sv
	$(PYTHON) scripts/reset_uses.py --top mesquite_top --work $(BUILD)/reset_uses/top $(RESET_USES_BOXES) \
	  --report $(BUILD)/reset_uses/top.txt rtl/*.sv rtl/macros/*.sv tb/cells/*.sv

# Show the check failing on a register that takes the reset as data, and
# passing the register that the reset clears
reset-uses-bad:
	@mkdir -p $(BUILD)/reset_uses
	@if $(PYTHON) scripts/reset_uses.py --top reset_uses_bad --work $(BUILD)/reset_uses/bad \
	  rtl/reset_sync.sv tb/cells/*.sv tests/cases/reset_uses_bad/reset_uses_bad.sv > $(BUILD)/reset_uses/bad.txt; then \
	  echo "reset-uses-bad: the bad case passed"; exit 1; fi
	@grep -q -- '-> gated \[' $(BUILD)/reset_uses/bad.txt || { echo "reset-uses-bad: gated not found"; exit 1; }
	@! grep -q -- '-> cleared' $(BUILD)/reset_uses/bad.txt || { echo "reset-uses-bad: cleared was reported"; exit 1; }
	@echo "reset-uses-bad: the check fails on the bad case, naming gated and not cleared"

# Function sign-off: lock, design description and testbench
signoff-function:
	signoff run signoff/mesquite_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Constraint sign-off before routing, on each placed level
signoff-early: early-port early-top

# Whole sign-off of each level from its GDS, partition first, as the top's
# levels and power checks read the partition's run; then the project's own
# checks of the routed levels. Under make -j2 the top's layout runs beside the
# partition's run. The own checks come last, and every part runs even when an
# earlier one fails.
signoff: signoff-port top-final
	@failed=; \
	  $(MAKE) signoff-top-run || failed="$$failed signoff-top"; \
	  $(MAKE) project-checks || failed="$$failed project-checks"; \
	  if [ -n "$$failed" ]; then echo "FAIL make signoff:$$failed"; exit 1; fi

# Every own check runs, and the target fails at the end if any failed
.PHONY: project-checks
project-checks: port-final top-final
	@failed=; \
	  $(MAKE) timing-checks || failed="$$failed timing-checks"; \
	  $(MAKE) scan-shift-port scan-shift-top SCAN_STAGE=final || failed="$$failed scan-shift"; \
	  $(MAKE) reset-check || failed="$$failed reset-check"; \
	  if [ -n "$$failed" ]; then echo "FAIL project checks:$$failed"; exit 1; fi; \
	  echo "PASS project checks"

signoff-port: port-views
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/mesquite_port.toml

signoff-top: signoff-port top-final
	$(MAKE) signoff-top-run

# The top's whole run alone, on a layout already built
.PHONY: signoff-top-run
signoff-top-run:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/mesquite_top.toml

# Everything CI runs
check ci:
	$(PYTHON) scripts/ci_checks.py

clean:
	rm -rf $(BUILD)/*

include tb/bench.mk
include model/model.mk
include tools/tools.mk
include flow/scan_check.mk
include tools/timing_checks.mk
include tools/skew_windows.mk
include tools/handoff.mk
