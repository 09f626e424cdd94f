# Scan shift simulation

SCAN_SHIFT := build/scan_shift
SCAN_STAGE ?= place
SCAN_JOBS := 3
scan_shift = $(or $(PYTHON),python3) scripts/scan_shift.py --stage $(SCAN_STAGE) --jobs $(SCAN_JOBS)

.PHONY: scan-shift-port scan-shift-top scan-shift-bad

# Shift a pattern through every chain of one level
scan-shift-port:
	$(scan_shift) --level port --out $(SCAN_SHIFT)/port_$(SCAN_STAGE)

scan-shift-top:
	$(scan_shift) --level top --out $(SCAN_SHIFT)/top_$(SCAN_STAGE)

# Break copies of the netlist, and pass only when each case fails on exactly its listed chains
scan-shift-bad:
	$(scan_shift) --cases tests/cases/scan_bad/faults.toml --out $(SCAN_SHIFT)/bad_$(SCAN_STAGE)
