# Testbench runs in Poppy, with four-state values

BENCH_SEED ?= 1
BENCH_POPPY_DIR := $(BENCH_DIR)/poppy

.PHONY: bench-poppy

bench-poppy:
	@mkdir -p $(BENCH_POPPY_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(BENCH_SOURCES) $(BENCH_RTL) > $(BENCH_POPPY_DIR)/files.f
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_POPPY_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-12s %s %6.1f s\n' $$test $$result $$seconds; \
	  grep '^FIGURE' $$log | sed 's/^/             /' || true; \
	done; \
	exit $$failed
