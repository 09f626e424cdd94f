# Four-state reset check in Poppy

RESET_CHECK_DIR := $(BUILD)/reset_check
RESET_CHECK_TOP := reset_check_tb
RESET_CHECK_SOURCES = tests/reset/reset_check_tb.sv $(wildcard rtl/*.sv) $(wildcard rtl/macros/*.sv) $(wildcard tb/cells/*.sv)
RESET_CHECK_ORDERS := together core ring port0 port1 port2 port3 port4 port5 port6 port7
RESET_CHECK_SEED ?= 1
RESET_CHECK_THREADS ?= 2

# Port 3's reset is the one left out. Left out, the ring reset changes
# nothing that the check sees, because every ring node reloads its pins each
# cycle and the ring side of the register crossings resets with the core.
RESET_CHECK_BAD := port3
RESET_CHECK_BAD_SIGNALS := mac_tx3_sop mac_tx3_eop mac_tx3_bv mac_tx3_err u_port3.wd_storm storm

reset_check_run = poppy sim -f $(RESET_CHECK_DIR)/files.f --top $(RESET_CHECK_TOP) --seed $(RESET_CHECK_SEED) \
  --threads $(RESET_CHECK_THREADS) --build-threads $(RESET_CHECK_THREADS)

# List the unknown signals of a log, port numbers folded
reset_check_unknowns = sed -nE 's/^reset check: unknown ([^,]*),.*/\1/p' $(1) | sed 's/[0-7]/N/g' | sort -u

.PHONY: reset-check reset-check-bad reset-check-files

reset-check-files:
	@mkdir -p $(RESET_CHECK_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(RESET_CHECK_SOURCES) > $(RESET_CHECK_DIR)/files.f

reset-check: reset-check-files
	@failed=0; previous=; previous_order=; total_start=$$(date +%s.%N); \
	for order in $(RESET_CHECK_ORDERS); do \
	  log=$(RESET_CHECK_DIR)/$$order.log; \
	  if [ $$order = together ]; then last=; else last=+last=$$order; fi; \
	  start=$$(date +%s.%N); \
	  status=0; $(reset_check_run) $$last > $$log 2>&1 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -qx 'RESET CHECK PASS' $$log; then result=PASS; else result=FAIL; failed=1; fi; \
	  unknown=$$(grep -c '^reset check: unknown ' $$log || true); \
	  printf '%-10s %s %5.1f s  %s unknown signals\n' $$order $$result $$seconds $$unknown; \
	  names=$$($(call reset_check_unknowns,$$log) | tr '\n' ' '); \
	  if [ -n "$$names" ] && [ "$$names" = "$$previous" ]; then echo "             same signals as $$previous_order"; \
	  elif [ -n "$$names" ]; then echo "$$names" | fold -s -w 96 | sed 's/^/             /'; fi; \
	  previous=$$names; previous_order=$$order; \
	done; \
	printf 'reset-check: %.1f s in all\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# Passes only when the check fails and names every expected signal
reset-check-bad: reset-check-files
	@log=$(RESET_CHECK_DIR)/never_$(RESET_CHECK_BAD).log; \
	start=$$(date +%s.%N); \
	status=0; $(reset_check_run) +never=$(RESET_CHECK_BAD) > $$log 2>&1 || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	printf 'never %-6s exit %s %5.1f s\n' $(RESET_CHECK_BAD) $$status $$seconds; \
	missing=0; \
	for signal in $(RESET_CHECK_BAD_SIGNALS); do \
	  if grep -qF "unknown after reset: $$signal = " $$log; then echo "  named    $$signal"; \
	  else echo "  missing  $$signal"; missing=1; fi; \
	done; \
	if [ $$status -eq 0 ] || ! grep -q 'RESET CHECK FAIL' $$log; then \
	  echo "reset-check-bad: the check passed with the $(RESET_CHECK_BAD) reset left out"; exit 1; fi; \
	if [ $$missing -ne 0 ]; then echo "reset-check-bad: the check failed without naming every expected signal"; exit 1; fi; \
	echo "reset-check-bad: the check failed as expected"
