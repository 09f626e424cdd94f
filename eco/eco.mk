# Storm-start ECO of release 1.1: patched sources and their bench

ECO_NAME := storm_start
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/$(ECO_NAME)/*.patch)

.PHONY: eco-source eco-bench eco-lint

eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha: always
	$(call write_stamp,$(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/cells/*.sv) $(ECO_PATCHES),)

# Copy the released sources and apply the ECO's patches to the copy
$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	@echo "eco: patching a copy of rtl/ and tb/ in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

eco-lint: eco-source
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module mesquite_top \
	  $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/rtl/macros/*.sv $(ECO_SRC)/tb/cells/*.sv

# The released bench's runs and the ECO's own, on the patched copy
ECO_BENCH_TESTS ?= $(BENCH_TESTS) storm_start

eco-bench: eco-source
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench BENCH_TESTS='$(ECO_BENCH_TESTS)' \
	  BENCH_RTL='$$(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/rtl/macros/*.sv $(ECO_SRC)/tb/cells/*.sv)' \
	  BENCH_SOURCES='$(ECO_SRC)/tb/bench_pkg.sv $$(filter-out $(ECO_SRC)/tb/bench_pkg.sv,$$(wildcard $(ECO_SRC)/tb/*.sv))'

# Cones of the registers that the patch changes, proved against the release's
# synthesized netlist, as a patch for the routed database
ECO_CONES := $(ECO_DIR)/cones
ECO_CONE_LIBS = $(foreach lib,$(SYNTH_SLOW_LIBS),--lib $(lib)) \
  $(foreach lef,$(MACRO_LEFS) $(FLOW_BUILD)/port/views/mesquite_port.lef,--block $(lef))

.PHONY: eco-cones
eco-cones: $(ECO_CONES)/patch.tcl

$(ECO_CONES)/inputs.sha: $(ECO_DIR)/synth/synth.v $(FLOW_BUILD)/top/synth/synth.v $(FLOW_BUILD)/port/views/mesquite_port.lef always
	$(call write_stamp,$(ECO_DIR)/synth/synth.v $(FLOW_BUILD)/top/synth/synth.v scripts/eco_cones.py \
	  eco/$(ECO_NAME)/endpoints.txt eco/$(ECO_NAME)/beside.txt $(FLOW_BUILD)/port/views/mesquite_port.lef,)

$(ECO_CONES)/patch.tcl: $(ECO_CONES)/inputs.sha
	@echo "eco: cones of the changed registers (log in $(ECO_CONES)/cones.log)"
	@python3 scripts/eco_cones.py --new $(ECO_DIR)/synth/synth.v --old $(FLOW_BUILD)/top/synth/synth.v $(ECO_CONE_LIBS) \
	  --expect eco/$(ECO_NAME)/endpoints.txt --beside eco/$(ECO_NAME)/beside.txt --prefix $(ECO_NAME) --out $@.new \
	  > $(ECO_CONES)/cones.log 2>&1 || { cat $(ECO_CONES)/cones.log; rm -f $@.new; exit 1; }
	@grep -v "^  " $(ECO_CONES)/cones.log
	@mv $@.new $@

# Scan shift of every chain of the patched top, with the partition's routed
# netlist and the stitch report that the ECO wrote
.PHONY: eco-scan-shift
eco-scan-shift:
	$(scan_shift) --level top --top-netlist $(ECO_DIR)/final/6_final.v --top-report $(ECO_DIR)/layout/scan_chains.txt \
	  --port-netlist $(FLOW_BUILD)/port/final/6_final.v --out $(ECO_DIR)/scan_shift

# Two small netlists in which one register's cone is only rebuilt and the
# other's changes: the cone check must prove the first and stop on the second,
# which the case's list of expected endpoints leaves out
ECO_CONES_BAD := tests/cases/eco_cones_bad
.PHONY: eco-cones-bad
eco-cones-bad:
	@mkdir -p $(BUILD)/eco/cases
	@status=0; python3 scripts/eco_cones.py --new $(ECO_CONES_BAD)/new.v --old $(ECO_CONES_BAD)/old.v \
	  $(foreach lib,$(SYNTH_SLOW_LIBS),--lib $(lib)) --expect $(ECO_CONES_BAD)/endpoints.txt \
	  --out $(BUILD)/eco/cases/patch.tcl > $(BUILD)/eco/cases/cones.log 2>&1 || status=$$?; \
	  cat $(BUILD)/eco/cases/cones.log; \
	  if [ $$status -eq 0 ]; then echo "eco-cones-bad: the bad case passed, so the check is broken"; exit 1; fi; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $(BUILD)/eco/cases/cones.log || { echo "eco-cones-bad: the case failed without printing: $$line"; exit 1; }; \
	  done < $(ECO_CONES_BAD)/expected.txt; \
	  echo "eco-cones-bad: the bad case failed as expected (exit $$status)"

# Picture of the change's cells, highlighted among the released cells around
# the top register node, without wires
ECO_IMAGE_CELLS := $(ECO_NAME)_cell_* u_reclaim.storm_started* u_registers.start_clear* \
  u_registers.u_control.*_value?[567]?* u_registers.u_reclaim_status.*_value?43?*
.PHONY: eco-image
eco-image: doc/images/mesquite_top_eco_cells.png

doc/images/mesquite_top_eco_cells.png: $(ECO_DIR)/final/6_final.def flow/eco_image.tcl
	mkdir -p $(ECO_DIR)/images && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ \
	  IMAGE_LEFS='$(MACRO_LEFS) $(FLOW_BUILD)/port/views/mesquite_port.lef' IMAGE_RESOLUTION=0.02 \
	  IMAGE_AREA='335 68 375 92' IMAGE_CELLS='$(ECO_IMAGE_CELLS)' \
	  openroad -gui -no_init -threads $(THREADS) -exit flow/eco_image.tcl > $(ECO_DIR)/images/eco_cells.log 2>&1
