# Hand-off set, stand-alone constraints and area report of the routed levels

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(CHECKS_OUT)/handoff
REPORTS := $(BUILD)/reports

# One run a level, mode and corner, such as port-func-slow
HANDOFF_RUNS := $(foreach level,port top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(level)-$(mode)-$(corner))))
run_word = $(word $(2),$(subst -, ,$(1)))
run_level = $(call run_word,$(1),1)
run_final = $(TOP_FINAL)
handoff_sdc = $(HANDOFF)/sdc/mesquite_$(call run_level,$(1)).$(call run_word,$(1),2).$(call run_word,$(1),3).sdc
HANDOFF_SDCS := $(foreach run,$(HANDOFF_RUNS),$(call handoff_sdc,$(run)))
HANDOFF_COMPARED := $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECKS)/$(run)/compared)

# The partition is timed from its own netlist, the top with the partition's
# joined view of the corner, as the top's flow and views time it
level_done = $(if $(filter top,$(1)),$(TOP_FINAL)/mesquite_top.gds $(PORT_VIEWS)/mesquite_port.lef,$(PORT_FINAL)/mesquite_port.gds)
handoff_env = TIMING_LIBS='$(call corner_libs,$(call run_word,$(1),3))' TIMING_LEVEL=$(call run_level,$(1)) \
  TIMING_MODE=$(call run_word,$(1),2) TIMING_CORNER=$(call run_word,$(1),3) PORT_NETLIST=$(PORT_FINAL)/6_final.v \
  PORT_SPEF=$(PORT_FINAL)/6_final.spef TOP_NETLIST=$(call run_final,$(1))/6_final.v TOP_SPEF=$(call run_final,$(1))/6_final.spef \
  TOP_DESIGN=mesquite_top PORT_DESIGN=mesquite_port \
  PORT_VIEW=$(if $(filter top,$(call run_level,$(1))),$(PORT_VIEWS)/mesquite_port_$(call run_word,$(1),3).lib)
source_sdc = constraints/mesquite_$(call run_level,$(1)).$(call run_word,$(1),2).sdc

# Slack tables of a run under the source and the given constraints, then their comparison
compare_sdc = $(call handoff_env,$(1)) TIMING_SDC=$(call source_sdc,$(1)) TIMING_OUT=$(2)/source TIMING_TABLE=$(2)/source.txt \
    $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/sdc_timing.tcl \
    && $(call handoff_env,$(1)) TIMING_SDC=$(3) TIMING_OUT=$(2)/standalone TIMING_TABLE=$(2)/standalone.txt \
    $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/sdc_timing.tcl \
    && $(PYTHON) scripts/compare_sdc_timing.py --source $(2)/source.txt --standalone $(2)/standalone.txt \
    --label '$(subst -, ,$(1))' $(4)

define handoff_rules
$(call handoff_sdc,$(1)): $(call level_done,$(call run_word,$(1),1)) $(call source_sdc,$(1)) scripts/standalone_sdc.tcl scripts/read_levels.tcl
	@mkdir -p $(dir $(call handoff_sdc,$(1)))
	$$(call run_check,stand-alone SDC $(subst -, ,$(1)),$(call handoff_env,$(1)) SOURCE_SDC=$(call source_sdc,$(1)) \
    STANDALONE_SDC=$$@ TIMING_OUT=$(HANDOFF_CHECKS)/$(1) $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/standalone_sdc.tcl,$(HANDOFF_CHECKS)/$(1)/write.log)

$(HANDOFF_CHECKS)/$(1)/compared: $(call handoff_sdc,$(1)) scripts/sdc_timing.tcl scripts/compare_sdc_timing.py
	@rm -f $$@
	$$(call run_check,stand-alone SDC comparison $(subst -, ,$(1)),$(call compare_sdc,$(1),$(HANDOFF_CHECKS)/$(1),$$<,--summary $(HANDOFF_CHECKS)/$(1)/summary.txt),$(HANDOFF_CHECKS)/$(1)/compare.log)
	@touch $$@
endef

$(foreach run,$(HANDOFF_RUNS),$(eval $(call handoff_rules,$(run))))

.PHONY: handoff handoff-sdc handoff-sdc-check handoff-sdc-bad area-report

handoff-sdc: $(HANDOFF_SDCS)

handoff-sdc-check: $(HANDOFF_COMPARED)
	@echo "PASS stand-alone SDC comparison: $(HANDOFF_RUNS)"

# Gather the release's set once every view is written and every stand-alone
# SDC times as its source
handoff: $(PORT_VIEWS)/mesquite_port.lef $(TOP_VIEWS)/mesquite_top.lef $(HANDOFF_COMPARED)
	$(PYTHON) scripts/handoff.py --build $(BUILD) --out $(HANDOFF) --checks $(HANDOFF_CHECKS) --release 1.6

# A stand-alone SDC with one port delay changed must fail the comparison
HANDOFF_BAD := tests/cases/handoff_sdc_bad
HANDOFF_BAD_OUT := $(CHECKS_OUT)/cases/handoff_sdc
handoff-sdc-bad: $(call handoff_sdc,port-func-slow)
	@mkdir -p $(HANDOFF_BAD_OUT)
	@cat $< $(HANDOFF_BAD)/change.sdc > $(HANDOFF_BAD_OUT)/bad.sdc
	$(call expect_failure,stand-alone SDC comparison,$(call compare_sdc,port-func-slow,$(HANDOFF_BAD_OUT),$(HANDOFF_BAD_OUT)/bad.sdc,),$(HANDOFF_BAD_OUT).log,$(HANDOFF_BAD)/expected.txt)

# Threshold mix and hold cells of both levels
area-report: $(REPORTS)/area.rst

$(REPORTS)/area.rst: $(PORT_FINAL)/mesquite_port.gds $(TOP_FINAL)/mesquite_top.gds $(PORT_VIEWS)/mesquite_port.lef scripts/area_checks.py
	$(call run_check,area report,$(call area_check,report) --lef $(PORT_VIEWS)/mesquite_port.lef \
    --port-def $(PORT_FINAL)/6_final.def --top-def $(TOP_FINAL)/6_final.def --port-limit $(PORT_HOLD_LIMIT) \
    --top-limit $(TOP_HOLD_LIMIT) --slvt-limit $(SLVT_LIMIT) --out $@,$(CHECKS_OUT)/area/report.log)
