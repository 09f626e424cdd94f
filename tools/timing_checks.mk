# Project timing and area checks

CHECKS_OUT := build/timing_checks
CHECK_THREADS ?= 3
CHECK_STAGE ?= final
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Inputs of the checked stage: the routed results by default, or the placed
# ones with estimated wires and ideal clocks (CHECK_STAGE=place)
ifeq ($(CHECK_STAGE),place)
PORT_CHECK_DEF ?= $(FLOW_BUILD)/port/place/3_place.def
TOP_CHECK_DEF ?= $(FLOW_BUILD)/top/place/3_place.def
PORT_CHECK_NETLIST ?= $(FLOW_BUILD)/port/place/3_place.v
TOP_CHECK_NETLIST ?= $(FLOW_BUILD)/top/place/3_place.v
PORT_CHECK_SPEF ?= $(CHECKS_OUT)/place/port.spef
TOP_CHECK_SPEF ?= $(CHECKS_OUT)/place/top.spef
CHECK_SPEFS := placed-spefs
CLOCK_TREE_BUILT ?= 0
else
PORT_CHECK_DEF ?= $(FLOW_BUILD)/port/$(CHECK_STAGE)/6_final.def
TOP_CHECK_DEF ?= $(FLOW_BUILD)/top/$(CHECK_STAGE)/6_final.def
PORT_CHECK_NETLIST ?= $(FLOW_BUILD)/port/$(CHECK_STAGE)/6_final.v
TOP_CHECK_NETLIST ?= $(FLOW_BUILD)/top/$(CHECK_STAGE)/6_final.v
PORT_CHECK_SPEF ?= $(FLOW_BUILD)/port/$(CHECK_STAGE)/6_final.spef
TOP_CHECK_SPEF ?= $(FLOW_BUILD)/top/$(CHECK_STAGE)/6_final.spef
CHECK_SPEFS :=
CLOCK_TREE_BUILT ?= 1
endif
PORT_CHECK_LEF ?= $(FLOW_BUILD)/port/views/mesquite_port.lef
PORT_CHECK_VIEWS ?= $(FLOW_BUILD)/port/views

# Limits
PORT_HOLD_LIMIT := 8
TOP_HOLD_LIMIT := 10
SLVT_LIMIT := 35
INSERTION_LIMITS := core_clk 600 port_clk* 350 ring_clk 600
TOP_SKEW_LIMITS := core_clk 100
DOMAIN_SKEW_LIMIT := 80

CHECK_CELL_LEFS := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
corner_kit = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
corner_libs = $(call kit_libs,$(call corner_kit,$(1))) $(MACRO_LIBS)

# Run a check into its log and print its figures. A run that stops without
# a verdict gets a FAIL line of its own.
define run_check
	@mkdir -p $(dir $(3))
	@echo "$(1): log $(3)"
	@{ $(2); } > $(3) 2>&1 && status=0 || status=$$?; \
	  grep -vE '^(read |wrote |generated-by|\[INFO )' $(3) || true; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(3); then echo "FAIL $(1): stopped with exit $$status"; fi; \
	  exit $$status
endef

# Run a check on a bad case, which passes only if the check fails and prints
# every line of the case's expected.txt
define expect_failure
	@mkdir -p $(dir $(3))
	@echo "$(1) on a bad case: log $(3)"
	@{ $(2); } > $(3) 2>&1 && status=0 || status=$$?; \
	  grep -vE '^(read |wrote |generated-by|\[INFO )' $(3) || true; \
	  if [ $$status -eq 0 ]; then echo "$(1): the bad case passed, so the check is broken"; exit 1; fi; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $(3) || { echo "$(1): the bad case failed without printing: $$line"; exit 1; }; \
	  done < $(4); \
	  echo "$(1): the bad case failed as expected (exit $$status)"
endef

.PHONY: timing-checks timing-checks-cases

CHECK_TARGETS := flat-timing typical-hold hold-area vt-mix clock-tree

timing-checks:
	@failed=; for check in $(CHECK_TARGETS); do $(CHECK_MAKE) $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "FAIL timing checks:$$failed"; exit 1; fi; \
	  echo "PASS timing checks: $(CHECK_TARGETS)"

timing-checks-cases: flat-timing-bad annotation-bad typical-hold-bad hold-area-bad vt-mix-bad clock-tree-bad

# Estimated wires of a placed level, made again when its DEF is newer. The
# DEFs are checked in the recipe and are never prerequisites, so that no
# check can start a flow step through the rules in tools.mk. A SPEF named on
# the command line is only read.
placed_spef = if [ ! -f $(2) ] || [ $(1) -nt $(2) ]; then \
	  echo "estimating the wires of $(1)"; mkdir -p $(dir $(2)); \
	  SPEF_LEFS='$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(3)' SPEF_LIBS='$(call corner_libs,slow)' SPEF_DEF=$(1) SPEF_OUT=$(2) \
	    $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/placed_spef.tcl > $(2).log 2>&1 \
	    || { echo "FAIL wire estimate of $(1): see $(2).log"; rm -f $(2); exit 1; }; \
	fi

.PHONY: placed-spefs
placed-spefs:
	@$(if $(filter $(CHECKS_OUT)/place/port.spef,$(PORT_CHECK_SPEF)),$(call placed_spef,$(PORT_CHECK_DEF),$(PORT_CHECK_SPEF),),true)
	@$(if $(filter $(CHECKS_OUT)/place/top.spef,$(TOP_CHECK_SPEF)),$(call placed_spef,$(TOP_CHECK_DEF),$(TOP_CHECK_SPEF),$(MACRO_LEFS) $(PORT_CHECK_LEF)),true)

# Flat timing: setup and hold at the slow and fast corners, hold at the
# typical one, in each mode, one session a corner. The typical runs are made
# by typical-hold, beside the levels' own.
FLAT_RUNS := func-slow func-fast shift-slow shift-fast func-typical shift-typical
flat_sides = $(if $(filter typical,$(1)),hold,setup hold)
flat_env = TIMING_LIBS='$(call corner_libs,$(2))' TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SIDES='$(call flat_sides,$(2))' \
  TIMING_OUT=$(CHECKS_OUT)/flat/$(1)-$(2) TOP_NETLIST=$(TOP_CHECK_NETLIST) PORT_NETLIST=$(PORT_CHECK_NETLIST) \
  TOP_SPEF=$(TOP_CHECK_SPEF) PORT_SPEF=$(PORT_CHECK_SPEF) TOP_SDC=constraints/mesquite_top.$(1).sdc \
  PORT_SDC=constraints/mesquite_port.$(1).sdc TOP_DESIGN=mesquite_top PORT_DESIGN=mesquite_port CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT)

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS)) flat-timing-bad

flat-timing:
	@status=0; for run in $(filter-out %-typical,$(FLAT_RUNS)); do $(CHECK_MAKE) flat-timing-$$run || status=1; done; exit $$status

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(CHECK_SPEFS)
	$(call run_check,flat timing $(subst -, ,$*),$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl,$(CHECKS_OUT)/flat/$*.log)

FLAT_BAD := tests/cases/flat_timing_bad
flat-timing-bad:
	$(call expect_failure,flat timing,TIMING_LIBS='$(call corner_libs,slow)' TIMING_MODE=func TIMING_CORNER=slow \
	  TIMING_SIDES='setup hold' TIMING_OUT=$(CHECKS_OUT)/cases/flat_timing TOP_NETLIST=$(FLAT_BAD)/top.v \
	  PORT_NETLIST=$(FLAT_BAD)/port.v TOP_SPEF=$(FLAT_BAD)/top.spef PORT_SPEF=$(FLAT_BAD)/port.spef \
	  TOP_SDC=$(FLAT_BAD)/top.sdc PORT_SDC=$(FLAT_BAD)/port.sdc TOP_DESIGN=bad_top PORT_DESIGN=bad_port CLOCK_TREE_BUILT=1 \
	  $(LAYPNR) -threads 1 -exit scripts/flat_timing.tcl,$(CHECKS_OUT)/cases/flat_timing.log,$(FLAT_BAD)/expected.txt)

# Parasitics that miss one loaded net in each partition copy. The tie cells
# and the drivers without loads that the SPEFs also leave out are accepted.
.PHONY: annotation-bad
ANNOTATION_BAD := tests/cases/annotation_bad
annotation-bad:
	$(call expect_failure,flat timing,TIMING_LIBS='$(call corner_libs,slow)' TIMING_MODE=func TIMING_CORNER=slow \
	  TIMING_SIDES='setup hold' TIMING_OUT=$(CHECKS_OUT)/cases/annotation TOP_NETLIST=$(ANNOTATION_BAD)/top.v \
	  PORT_NETLIST=$(ANNOTATION_BAD)/port.v TOP_SPEF=$(ANNOTATION_BAD)/top.spef PORT_SPEF=$(ANNOTATION_BAD)/port.spef \
	  TOP_SDC=$(ANNOTATION_BAD)/top.sdc PORT_SDC=$(ANNOTATION_BAD)/port.sdc TOP_DESIGN=bad_top PORT_DESIGN=bad_port CLOCK_TREE_BUILT=1 \
	  $(LAYPNR) -threads 1 -exit scripts/flat_timing.tcl,$(CHECKS_OUT)/cases/annotation.log,$(ANNOTATION_BAD)/expected.txt)

# Hold at the typical corner in each mode: the partition alone, the top with
# the partition's timing view, and the top flat through the flat runs
HOLD_RUNS := port-func port-shift top-func top-shift flat-func flat-shift
hold_env = TIMING_LIBS='$(call corner_libs,typical)' TIMING_MODE=$(2) TIMING_CORNER=typical TIMING_LEVEL=$(1) \
  TIMING_OUT=$(CHECKS_OUT)/hold/$(1)-$(2) TOP_NETLIST=$(TOP_CHECK_NETLIST) PORT_NETLIST=$(PORT_CHECK_NETLIST) \
  TOP_SPEF=$(TOP_CHECK_SPEF) PORT_SPEF=$(PORT_CHECK_SPEF) TOP_SDC=constraints/mesquite_top.$(2).sdc \
  PORT_SDC=constraints/mesquite_port.$(2).sdc TOP_DESIGN=mesquite_top PORT_DESIGN=mesquite_port \
  PORT_VIEW=$(if $(filter top,$(1)),$(PORT_CHECK_VIEWS)/mesquite_port_typical.lib) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT)

.PHONY: typical-hold $(addprefix typical-hold-,$(HOLD_RUNS)) typical-hold-bad

typical-hold:
	@status=0; for run in $(HOLD_RUNS); do $(CHECK_MAKE) typical-hold-$$run || status=1; done; exit $$status

typical-hold-flat-func typical-hold-flat-shift: typical-hold-flat-%: flat-timing-%-typical

typical-hold-port-func typical-hold-port-shift typical-hold-top-func typical-hold-top-shift: typical-hold-%: $(CHECK_SPEFS)
	$(call run_check,typical hold $(subst -, ,$*),$(call hold_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/level_hold.tcl,$(CHECKS_OUT)/hold/$*.log)

HOLD_BAD := tests/cases/typical_hold_bad
typical-hold-bad:
	$(call expect_failure,typical hold,TIMING_LIBS='$(call corner_libs,typical)' TIMING_MODE=func TIMING_CORNER=typical \
	  TIMING_LEVEL=port TIMING_OUT=$(CHECKS_OUT)/cases/typical_hold TOP_NETLIST= PORT_NETLIST=$(HOLD_BAD)/port.v TOP_SPEF= \
	  PORT_SPEF=$(HOLD_BAD)/port.spef TOP_SDC= PORT_SDC=$(HOLD_BAD)/port.sdc TOP_DESIGN= PORT_DESIGN=bad_port PORT_VIEW= \
	  CLOCK_TREE_BUILT=1 $(LAYPNR) -threads 1 -exit scripts/level_hold.tcl,$(CHECKS_OUT)/cases/typical_hold.log,$(HOLD_BAD)/expected.txt)

# Hold-cell area and threshold mix of each level
AREA_LEFS := $(addprefix --lef ,$(CHECK_CELL_LEFS) $(MACRO_LEFS))
area_check = $(PYTHON) scripts/area_checks.py $(1) $(AREA_LEFS) --partition mesquite_port
level_def = $(if $(filter top,$(1)),$(TOP_CHECK_DEF) --lef $(PORT_CHECK_LEF),$(PORT_CHECK_DEF))
hold_limit = $(if $(filter top,$(1)),$(TOP_HOLD_LIMIT),$(PORT_HOLD_LIMIT))

.PHONY: hold-area vt-mix hold-area-port hold-area-top vt-mix-port vt-mix-top hold-area-bad vt-mix-bad

hold-area vt-mix:
	@status=0; for level in port top; do $(CHECK_MAKE) $@-$$level || status=1; done; exit $$status

hold-area-port hold-area-top: hold-area-%:
	$(call run_check,hold-cell area $*,$(call area_check,hold) --def $(call level_def,$*) --level $* \
	  --limit $(call hold_limit,$*),$(CHECKS_OUT)/area/hold_$*.log)

vt-mix-port vt-mix-top: vt-mix-%:
	$(call run_check,SLVT share $*,$(call area_check,vt) --def $(call level_def,$*) --level $* \
	  --slvt-limit $(SLVT_LIMIT),$(CHECKS_OUT)/area/vt_$*.log)

hold-area-bad:
	$(call expect_failure,hold-cell area,$(call area_check,hold) --def tests/cases/hold_area_bad/placed.def --level top \
	  --limit $(TOP_HOLD_LIMIT),$(CHECKS_OUT)/cases/hold_area.log,tests/cases/hold_area_bad/expected.txt)

vt-mix-bad:
	$(call expect_failure,SLVT share,$(call area_check,vt) --def tests/cases/vt_mix_bad/placed.def --level port \
	  --slvt-limit $(SLVT_LIMIT),$(CHECKS_OUT)/cases/vt_mix.log,tests/cases/vt_mix_bad/expected.txt)

# Clock insertion and skew: the partition from its own pins, the top flat
# with every partition copy
CLOCK_RUNS := port-slow port-fast top-slow top-fast
clock_env = TIMING_LIBS='$(call corner_libs,$(2))' TIMING_CORNER=$(2) CLOCK_LEVEL=$(1) TIMING_OUT=$(CHECKS_OUT)/clock/$(1)-$(2) \
  TOP_NETLIST=$(TOP_CHECK_NETLIST) PORT_NETLIST=$(PORT_CHECK_NETLIST) TOP_SPEF=$(TOP_CHECK_SPEF) PORT_SPEF=$(PORT_CHECK_SPEF) \
  TOP_SDC=constraints/mesquite_top.func.sdc PORT_SDC=constraints/mesquite_port.func.sdc TOP_DESIGN=mesquite_top \
  PORT_DESIGN=mesquite_port INSERTION_LIMITS='$(INSERTION_LIMITS)' \
  SKEW_LIMITS='$(if $(filter top,$(1)),$(TOP_SKEW_LIMITS),* $(DOMAIN_SKEW_LIMIT))' DOMAIN_SKEW_LIMIT=$(DOMAIN_SKEW_LIMIT)

.PHONY: clock-tree $(addprefix clock-tree-,$(CLOCK_RUNS)) clock-tree-bad

clock-tree:
	@status=0; for run in $(CLOCK_RUNS); do $(CHECK_MAKE) clock-tree-$$run || status=1; done; exit $$status

$(addprefix clock-tree-,$(CLOCK_RUNS)): clock-tree-%: $(CHECK_SPEFS)
	$(call run_check,clock tree $(subst -, ,$*),$(call clock_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/clock_tree.tcl,$(CHECKS_OUT)/clock/$*.log)

CLOCK_BAD := tests/cases/clock_tree_bad
clock-tree-bad:
	$(call expect_failure,clock tree,TIMING_LIBS='$(call corner_libs,slow)' TIMING_CORNER=slow CLOCK_LEVEL=top \
	  TIMING_OUT=$(CHECKS_OUT)/cases/clock_tree TOP_NETLIST=$(CLOCK_BAD)/top.v PORT_NETLIST=$(CLOCK_BAD)/port.v TOP_SPEF= \
	  PORT_SPEF= TOP_SDC=$(CLOCK_BAD)/top.sdc PORT_SDC=$(CLOCK_BAD)/port.sdc TOP_DESIGN=bad_top PORT_DESIGN=bad_port \
	  INSERTION_LIMITS='$(INSERTION_LIMITS)' SKEW_LIMITS='$(TOP_SKEW_LIMITS)' DOMAIN_SKEW_LIMIT=$(DOMAIN_SKEW_LIMIT) \
	  $(LAYPNR) -threads 1 -exit scripts/clock_tree.tcl,$(CHECKS_OUT)/cases/clock_tree.log,$(CLOCK_BAD)/expected.txt)
