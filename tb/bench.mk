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

# Full rate at every accepted crossing depth: the bench on a copy of the RTL
# whose partition has that CROSSING_DEPTH, running the workload and streams of
# 64, 96, 128 and 192 bytes on ports 0 to 3; every transmit and receive figure
# must be 128 bits a port cycle. make -jN runs N depths side by side.
SWEEP_DEPTHS ?= 6 7 8 9 10 11 12
SWEEP_LENGTHS ?= 64,96,128,192
SWEEP_DIR := $(BUILD)/depth_sweep

.PHONY: depth-sweep
depth-sweep: $(foreach depth,$(SWEEP_DEPTHS),$(SWEEP_DIR)/$(depth)/passed)
	@for depth in $(SWEEP_DEPTHS); do cat $(SWEEP_DIR)/$$depth/rates.txt; done
	@echo "depth-sweep: 128 bits a port cycle at every depth of $(SWEEP_DEPTHS)"

$(SWEEP_DIR)/%/passed: $(BENCH_RTL) $(BENCH_SOURCES)
	@rm -rf $(SWEEP_DIR)/$* && mkdir -p $(SWEEP_DIR)/$*
	@cp -r rtl $(SWEEP_DIR)/$*/rtl
	@sed -i 's/^  parameter int CROSSING_DEPTH = 12$$/  parameter int CROSSING_DEPTH = $*/' $(SWEEP_DIR)/$*/rtl/mesquite_port.sv
	@grep -qx '  parameter int CROSSING_DEPTH = $*' $(SWEEP_DIR)/$*/rtl/mesquite_port.sv || { echo "depth-sweep: depth $* not set"; exit 1; }
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(SWEEP_DIR)/$*/bench BENCH_TESTS=workload \
	  BENCH_RTL='$$(wildcard $(SWEEP_DIR)/$*/rtl/*.sv $(SWEEP_DIR)/$*/rtl/macros/*.sv) $$(wildcard tb/cells/*.sv)' > $(SWEEP_DIR)/$*/workload.txt
	@$(SWEEP_DIR)/$*/bench/V$(BENCH_TOP) +test=r2_lengths +period_ns=$(BENCH_PERIOD) +r2_lengths=$(SWEEP_LENGTHS) > $(SWEEP_DIR)/$*/r2_lengths.log 2>&1
	@grep -v '^- ' $(SWEEP_DIR)/$*/r2_lengths.log | tail -n 1 | grep -qx 'BENCH PASS' || { echo "depth-sweep: r2_lengths failed at depth $*"; exit 1; }
	@{ grep -h '^FIGURE [rt]x_bits_per_port_cycle' $(SWEEP_DIR)/$*/bench/workload.log | awk '{print "depth $*", "workload", $$2, $$3}'; \
	  grep -h '^PORT_RATE' $(SWEEP_DIR)/$*/r2_lengths.log | awk '{print "depth $*", "port " $$2 " at " $$3 " bytes", "tx_bits_per_port_cycle", $$4}'; } > $(SWEEP_DIR)/$*/rates.txt
	@test $$(wc -l < $(SWEEP_DIR)/$*/rates.txt) -eq 6 || { echo "depth-sweep: depth $* gave $$(wc -l < $(SWEEP_DIR)/$*/rates.txt) of 6 figures"; exit 1; }
	@awk '$$NF < 128.0 { print "depth-sweep: under full rate: " $$0; bad = 1 } END { exit bad }' $(SWEEP_DIR)/$*/rates.txt
	@touch $@
