# Top-level testbench

BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := mesquite_tb
BENCH_RTL = $(wildcard rtl/*.sv) $(wildcard rtl/macros/*.sv) $(wildcard tb/cells/*.sv)
BENCH_SOURCES = tb/bench_pkg.sv $(filter-out tb/bench_pkg.sv,$(wildcard tb/*.sv))
BENCH_TESTS ?= workload r2_lengths storm resets tail_race ready_drops pfc ring stall model_cases port0 storm_start
BENCH_PERIOD ?= 1.176
BENCH_THREADS ?= 4

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/V$(BENCH_TOP)

$(BENCH_DIR)/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building with Verilator into $(BENCH_DIR)"
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR) -o V$(BENCH_TOP) \
	  $(BENCH_SOURCES) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Run every test once, each with its own log; fail when any run fails
bench: bench-build
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/V$(BENCH_TOP) +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-12s %s %6.1f s\n' $$test $$result $$seconds; \
	  grep '^FIGURE' $$log | sed 's/^/             /' || true; \
	  if [ $$result = FAIL ]; then grep -m 5 '^ERROR' $$log | sed 's/^/             /' || true; fi; \
	done; \
	printf 'bench: %.1f s in all\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
