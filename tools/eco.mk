# ECO steps on the released top: synthesis of the patched RTL, the layout
# patch of the routed database, and sign-off of the result

ECO_SOURCES = $(filter-out $(ECO_SRC)/rtl/macros/%,$(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_SYNTH := $(ECO_DIR)/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.v

# The patched RTL with the release's synthesis settings, the partition a black box
$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/applied always
	$(call write_stamp,$(ECO_SOURCES) constraints/mesquite_top.func.sdc tools/synth.tcl $(SYNTH_SLOW_LIBS) $(MACRO_LIBS),bars=$(CELL_BARS))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha
	@echo "eco: synthesizing the patched mesquite_top with mesquite_port as a black box"
	@rm -rf $(ECO_SYNTH)/stages
	@$(call synth_env,$(ECO_SYNTH),mesquite_top,$(ECO_SOURCES),constraints/mesquite_top.func.sdc,$(SYNTH_SLOW_LIBS) $(MACRO_LIBS),mesquite_port,) \
	  $(GATESYN) tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(ECO_SYNTH)/synth.log

# Layout patch of the routed top, on a copy of the release's database in a
# flow folder of its own, then the release's finish steps on the result
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FINAL := $(ECO_DIR)/final
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/mesquite_top.mk) \
  WORK_HOME=$(abspath $(ECO_DIR)/orfs) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(LAYOUT_BARS)' SYNTH_NETLIST_FILES=$(abspath $(FLOW_BUILD)/top/synth/synth.v)
ECO_RESULTS = $(abspath $(ECO_DIR)/orfs)/results/asap7/mesquite_top/base
ECO_HOLD_MARGIN ?= 20

.PHONY: eco-layout eco-final
eco-layout: $(ECO_LAYOUT)/5_route.odb
eco-final: $(ECO_FINAL)/mesquite_top.gds

$(ECO_LAYOUT)/inputs.sha: $(ECO_CONES)/patch.tcl $(FLOW_BUILD)/top/route/5_route.odb always
	$(call write_stamp,$(ECO_CONES)/patch.tcl $(FLOW_BUILD)/top/route/5_route.odb $(FLOW_BUILD)/top/route/5_route.sdc \
	  flow/eco_top.tcl flow/mesquite_top.mk constraints/mesquite_top.func.sdc constraints/mesquite_top.shift.sdc \
	  $(FLOW_BUILD)/top/place/scan_chains.txt,margin=$(ECO_HOLD_MARGIN))

$(ECO_LAYOUT)/5_route.odb: $(ECO_LAYOUT)/inputs.sha
	@rm -rf $(ECO_DIR)/orfs
	@mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT)
	@cp $(FLOW_BUILD)/top/route/5_route.odb $(FLOW_BUILD)/top/route/5_route.sdc $(ECO_RESULTS)/
	@echo "eco: patching the routed mesquite_top (log in $(ECO_LAYOUT)/eco.log)"
	@$(eco_orfs) run RUN_SCRIPT=$(abspath flow/eco_top.tcl) RUN_LOG_NAME_STEM=eco ECO_PATCH=$(abspath $(ECO_CONES)/patch.tcl) \
	  ECO_REPORT=$(abspath $(ECO_LAYOUT)/eco_report.txt) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SCAN_REPORT=$(abspath $(FLOW_BUILD)/top/place/scan_chains.txt) ECO_SCAN_OUT=$(abspath $(ECO_LAYOUT)/scan_chains.txt) \
	  > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -30 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_LAYOUT)/eco.log
	@cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_LAYOUT)/

# Finish the patched database with the release's own steps: its final report
# extracts the wires and writes the netlist, and the GDS merge follows
$(ECO_FINAL)/inputs.sha: $(ECO_LAYOUT)/5_route.odb always
	$(call write_stamp,$(ECO_LAYOUT)/5_route.odb $(ECO_LAYOUT)/5_route.sdc flow/mesquite_top.mk flow/final_rc.tcl \
	  flow/stage_report.tcl $(PORT_VIEWS)/mesquite_port.gds,)

$(ECO_FINAL)/mesquite_top.gds: $(ECO_FINAL)/inputs.sha
	@mkdir -p $(ECO_FINAL) $(ECO_RESULTS)
	@cp $(ECO_LAYOUT)/5_route.odb $(ECO_LAYOUT)/5_route.sdc $(ECO_RESULTS)/
	@rm -f $(ECO_RESULTS)/6_*
	@echo "eco: mesquite_top finish and GDS (log in $(ECO_FINAL)/flow.log)"
	@$(eco_orfs) do-finish do-gds > $(ECO_FINAL)/flow.log 2>&1 || { tail -30 $(ECO_FINAL)/flow.log; exit 1; }
	@for file in 6_final.def 6_final.v 6_final.spef 6_final.odb 6_final.sdc; do cp $(ECO_RESULTS)/$$file $(ECO_FINAL)/; done
	@$(eco_orfs) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) RUN_LOG_NAME_STEM=report_6_final REPORT_STAGE=6_final \
	  REPORT_SDC=$(ECO_RESULTS)/6_final.sdc REPORT_OUT=$(abspath $(ECO_FINAL)) REPORT_SPEF=$(abspath $(ECO_FINAL)/6_final.spef) \
	  > $(ECO_FINAL)/report.log 2>&1 || { tail -20 $(ECO_FINAL)/report.log; exit 1; }
	@cp $(ECO_RESULTS)/6_final.gds $@
	@cat $(ECO_FINAL)/timing.txt

# The project's own timing checks and the four-state reset check on the
# patched top and RTL, each in a folder of its own
.PHONY: eco-timing-checks eco-reset-check
eco-timing-checks:
	@$(MAKE) --no-print-directory timing-checks CHECKS_OUT=$(ECO_DIR)/checks TOP_CHECK_DEF=$(ECO_FINAL)/6_final.def \
	  TOP_CHECK_NETLIST=$(ECO_FINAL)/6_final.v TOP_CHECK_SPEF=$(ECO_FINAL)/6_final.spef

eco-reset-check: eco-source
	@$(MAKE) --no-print-directory reset-check RESET_CHECK_DIR=$(ECO_DIR)/reset_check \
	  RESET_CHECK_SOURCES='tests/reset/reset_check_tb.sv $$(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/rtl/macros/*.sv $(ECO_SRC)/tb/cells/*.sv)'

# Hand-off views of the ECO's top, written as the release's are
ECO_VIEWS := $(ECO_DIR)/views

.PHONY: eco-views
eco-views: $(ECO_VIEWS)/mesquite_top.lef

$(ECO_VIEWS)/inputs.sha: $(ECO_FINAL)/mesquite_top.gds always
	$(call write_stamp,$(ECO_FINAL)/6_final.def $(ECO_FINAL)/6_final.spef $(ECO_FINAL)/6_final.v constraints/mesquite_top.func.sdc \
	  constraints/mesquite_top.shift.sdc flow/write_views.tcl,)

$(ECO_VIEWS)/mesquite_top.lef: $(ECO_VIEWS)/inputs.sha
	@echo "views: the ECO's mesquite_top from its routed database (logs in $(ECO_VIEWS))"
	@for mode in $(VIEW_MODES); do grep -v "^set_driving_cell" constraints/mesquite_top.$$mode.sdc > $(ECO_VIEWS)/view_$$mode.sdc; done
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(eco_orfs) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views_$${mode}_$$corner CORNERS=$$corner \
	    VIEW_ODB=$(abspath $(ECO_FINAL)/6_final.odb) VIEW_MODE=$$mode VIEW_SDC=$(abspath $(ECO_VIEWS)/view_$$mode.sdc) VIEW_OUT=$(abspath $(ECO_VIEWS)) \
	    VIEW_SPEF=$(abspath $(ECO_FINAL)/6_final.spef) > $(ECO_VIEWS)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS)/$${mode}_$$corner.log; exit 1; }; \
	  echo "views: mesquite_top_$${mode}_$$corner.lib"; \
	done; done
	@cp $(ECO_FINAL)/mesquite_top.gds $(ECO_FINAL)/6_final.v $(ECO_FINAL)/6_final.spef $(ECO_VIEWS)/
	@for mode in $(VIEW_MODES); do cp constraints/mesquite_top.$$mode.sdc $(ECO_VIEWS)/; done
	@ls $(ECO_VIEWS)
