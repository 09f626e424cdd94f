# Tool steps: synthesis, layout, equivalence and sign-off

include flow/flow.mk

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
SIGNOFF := signoff

# Synthesis
SYNTH_SLOW_LIBS := $(call kit_libs,SS)
PORT_SYNTH := $(FLOW_BUILD)/port/synth
TOP_SYNTH := $(FLOW_BUILD)/top/synth

synth_env = SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_SOURCES='$(3)' SYNTH_SDC=$(4) \
  SYNTH_LIBS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_PARAMETERS='$(7)' \
  SYNTH_DONT_USE='$(CELL_BARS)' SYNTH_THREADS=$(THREADS)

.PHONY: port-synth top-synth
port-synth: $(PORT_SYNTH)/synth.v
top-synth: $(TOP_SYNTH)/synth.v

$(PORT_SYNTH)/inputs.sha: always
	$(call write_stamp,$(PORT_SOURCES) constraints/mesquite_port.func.sdc tools/synth.tcl $(SYNTH_SLOW_LIBS),depth=$(CROSSING_DEPTH) bars=$(CELL_BARS))

$(PORT_SYNTH)/synth.v: $(PORT_SYNTH)/inputs.sha
	@echo "synthesizing mesquite_port at CROSSING_DEPTH=$(CROSSING_DEPTH)"
	@rm -rf $(PORT_SYNTH)/stages
	@$(call synth_env,$(PORT_SYNTH),mesquite_port,$(PORT_SOURCES),constraints/mesquite_port.func.sdc,$(SYNTH_SLOW_LIBS),,CROSSING_DEPTH=$(CROSSING_DEPTH)) \
	  $(GATESYN) tools/synth.tcl > $(PORT_SYNTH)/synth.log 2>&1 || { tail -20 $(PORT_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(PORT_SYNTH)/synth.log

# The partition stays a black box at the top; its timing comes from its own
# views once they exist. Macros are read by their Liberty alone.
$(TOP_SYNTH)/inputs.sha: always
	$(call write_stamp,$(TOP_SOURCES) constraints/mesquite_top.func.sdc tools/synth.tcl $(SYNTH_SLOW_LIBS) $(MACRO_LIBS),bars=$(CELL_BARS))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha
	@echo "synthesizing mesquite_top with mesquite_port as a black box"
	@rm -rf $(TOP_SYNTH)/stages
	@$(call synth_env,$(TOP_SYNTH),mesquite_top,$(TOP_SOURCES),constraints/mesquite_top.func.sdc,$(SYNTH_SLOW_LIBS) $(MACRO_LIBS),mesquite_port,) \
	  $(GATESYN) tools/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(TOP_SYNTH)/synth.log

# Layout through placement, on the stock flow. Its steps run one after the
# other, whatever -j this make has: the goals given to it depend on each
# other only through files that it checks before they exist.
orfs_work = $(abspath $(FLOW_BUILD)/$(1)/orfs)
orfs_results = $(call orfs_work,$(1))/results/asap7/mesquite_$(1)/base
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/mesquite_$(1).mk) \
  WORK_HOME=$(call orfs_work,$(1)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(LAYOUT_BARS)' SYNTH_NETLIST_FILES=$(abspath $(FLOW_BUILD)/$(1)/synth/synth.v) \
  CHECK_OUT=$(abspath $(FLOW_BUILD)/$(1)/place)

# Every stage's database is kept as ODB by the flow and written again as DEF
define place_level
	@rm -rf $(call orfs_work,$(1))
	@find $(FLOW_BUILD)/$(1)/place -mindepth 1 ! -name inputs.sha -delete
	@mkdir -p $(call orfs_results,$(1))
	@cp $(FLOW_BUILD)/$(1)/synth/synth.v $(call orfs_results,$(1))/1_2_yosys.v
	@cp constraints/mesquite_$(1).func.sdc $(call orfs_results,$(1))/1_2_yosys.sdc
	@echo "layout: mesquite_$(1) floorplan, grid, scan, placement (log in $(FLOW_BUILD)/$(1)/place/flow.log)"
	@$(call orfs,$(1)) do-1_synth do-floorplan do-place > $(FLOW_BUILD)/$(1)/place/flow.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(1)/place/flow.log; exit 1; }
	@echo "layout: mesquite_$(1) placement checks and timing"
	@$(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/placed_checks.tcl) RUN_LOG_NAME_STEM=placed_checks \
	  > $(FLOW_BUILD)/$(1)/place/checks.log 2>&1 || { grep -A3 "FLOW CHECK FAILED\|Error" $(FLOW_BUILD)/$(1)/place/checks.log; exit 1; }
	@if grep -hE "WARNING STA-[0-9]+\] .*(not found|there is no clock)" $(call orfs_work,$(1))/logs/asap7/mesquite_$(1)/base/*.log; then \
	  echo "FLOW CHECK FAILED: a constraint matches nothing"; exit 1; fi
	@for odb in $(call orfs_results,$(1))/[23]_*.odb; do \
	  stage=$$(basename $$odb .odb); \
	  ODB_FILE=$$odb DEF_FILE=$(FLOW_BUILD)/$(1)/place/$$stage.def \
	    $(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null 2>&1 || exit 1; \
	  cp $$odb $(FLOW_BUILD)/$(1)/place/; \
	done
	@cat $(FLOW_BUILD)/$(1)/place/figures.txt $(FLOW_BUILD)/$(1)/place/timing.txt
endef

PORT_PLACE := $(FLOW_BUILD)/port/place

.PHONY: port-place
port-place: $(PORT_PLACE)/3_place.def

$(PORT_PLACE)/inputs.sha: $(PORT_SYNTH)/synth.v always
	$(call write_stamp,$(PORT_SYNTH)/synth.v constraints/mesquite_port.func.sdc flow/mesquite_port.mk flow/floorplan.py \
	  flow/floorplan.toml flow/bar_cells.tcl flow/repair_setup.tcl flow/pdn_port.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/placed_checks.tcl,cells=$(LAYOUT_BARS))

$(PORT_PLACE)/3_place.def: $(PORT_PLACE)/inputs.sha
	@python3 flow/floorplan.py port --netlist $(PORT_SYNTH)/synth.v --out $(FLOW_BUILD)/port/floorplan
	$(call place_level,port)

# Equivalence of the placed partition with its RTL, scan held off
PORT_EQ := $(FLOW_BUILD)/port/eqcheck
comma := ,
space := $(subst ,, )
EQ_LIBS := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_SLOW_LIBS),'$(lib)')))

.PHONY: equiv-port
equiv-port: $(PORT_EQ)/passed

$(PORT_EQ)/inputs.sha: $(PORT_PLACE)/3_place.def always
	$(call write_stamp,$(PORT_PLACE)/3_place.v $(PORT_SOURCES) tools/eqcheck_port.yaml scripts/remove_ports.py,depth=$(CROSSING_DEPTH))

# eqcheck refuses paths through links and inputs beside its job, so it runs in
# the real folder with its inputs one folder below
$(PORT_EQ)/passed: $(PORT_EQ)/inputs.sha
	@rm -rf $(PORT_EQ)/in $(PORT_EQ)/passed
	@mkdir -p $(PORT_EQ)/in
	@echo "eqcheck: placed mesquite_port against its RTL"
	@$(GATESYN) ref --top mesquite_port $(addprefix --lib ,$(SYNTH_SLOW_LIBS)) -G CROSSING_DEPTH=$(CROSSING_DEPTH) \
	  --remove-port scan_out -o $(PORT_EQ)/in/reference.v $(PORT_SOURCES) > $(PORT_EQ)/reference.log 2>&1
	@python3 scripts/remove_ports.py $(PORT_PLACE)/3_place.v $(PORT_EQ)/in/placed.v --top mesquite_port --port scan_out
	@cp -r $(PORT_SYNTH)/stages $(PORT_EQ)/in/stages
	@sed "s|@LIBS@|$(EQ_LIBS)|" tools/eqcheck_port.yaml > $(PORT_EQ)/job.yaml
	@cd $$(realpath $(PORT_EQ)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved equal"; exit 1; fi
	@touch $@

# Partition views for the top: an abstract of the routed partition and one
# timing model a mode and corner, each from its own session on the extracted
# wires. The constraints lose their driving cells, which would count into every
# arc. The functional ones keep test_mode low, because the reset bypass would
# add arcs that functional mode never has, but free scan_en and scan_in, so
# that the view has the scan inputs' checks. The top reads one Liberty file a
# corner, which holds both modes' arcs, each under its value of test_mode.
PORT_VIEWS := $(FLOW_BUILD)/port/views
PORT_FINAL := $(FLOW_BUILD)/port/final
VIEW_MODES := func shift
VIEW_CORNERS := slow fast typical

.PHONY: port-views
port-views: $(PORT_VIEWS)/mesquite_port.lef

$(PORT_VIEWS)/inputs.sha: $(PORT_FINAL)/mesquite_port.gds always
	$(call write_stamp,$(PORT_FINAL)/6_final.def $(PORT_FINAL)/6_final.spef constraints/mesquite_port.func.sdc \
	  constraints/mesquite_port.shift.sdc flow/write_views.tcl flow/merge_views.py flow/gds_block.py,)

$(PORT_VIEWS)/mesquite_port.lef: $(PORT_VIEWS)/inputs.sha
	@echo "views: mesquite_port from its routed database"
	@grep -v "^set_driving_cell\|^set_case_analysis 0 \[get_ports scan_en\]\|^set_case_analysis 0 \[get_ports {scan_in" \
	  constraints/mesquite_port.func.sdc > $(PORT_VIEWS)/view_func.sdc
	@grep -v "^set_driving_cell" constraints/mesquite_port.shift.sdc > $(PORT_VIEWS)/view_shift.sdc
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(call orfs,port) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views_$${mode}_$$corner CORNERS=$$corner \
	    VIEW_ODB=$(abspath $(PORT_FINAL)/6_final.odb) VIEW_MODE=$$mode VIEW_SDC=$(abspath $(PORT_VIEWS)/view_$$mode.sdc) VIEW_OUT=$(abspath $(PORT_VIEWS)) \
	    VIEW_SPEF=$(abspath $(PORT_FINAL)/6_final.spef) > $(PORT_VIEWS)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(PORT_VIEWS)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	@for corner in $(VIEW_CORNERS); do \
	  python3 flow/merge_views.py --func $(PORT_VIEWS)/mesquite_port_func_$$corner.lib --shift $(PORT_VIEWS)/mesquite_port_shift_$$corner.lib \
	    --pin test_mode --out $(PORT_VIEWS)/mesquite_port_$$corner.lib || exit 1; \
	done
	@klayout -zz -rd source=$(PORT_FINAL)/mesquite_port.gds -rd target=$(PORT_VIEWS)/mesquite_port.gds -rd top_cell=mesquite_port \
	  -r flow/gds_block.py

# Top layout through placement, with the partition as a block
TOP_PLACE := $(FLOW_BUILD)/top/place

.PHONY: top-place
top-place: $(TOP_PLACE)/3_place.def

$(TOP_PLACE)/inputs.sha: $(TOP_SYNTH)/synth.v $(PORT_VIEWS)/mesquite_port.lef always
	$(call write_stamp,$(TOP_SYNTH)/synth.v $(PORT_VIEWS)/mesquite_port.lef $(PORT_VIEWS)/mesquite_port_slow.lib \
	  $(PORT_VIEWS)/mesquite_port_fast.lib constraints/mesquite_top.func.sdc flow/mesquite_top.mk flow/floorplan.py \
	  flow/floorplan.toml flow/bar_cells.tcl flow/repair_setup.tcl flow/pdn_top.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/clock_mux_place.tcl flow/placed_checks.tcl,cells=$(LAYOUT_BARS))

$(TOP_PLACE)/3_place.def: $(TOP_PLACE)/inputs.sha
	@python3 flow/floorplan.py top --netlist $(TOP_SYNTH)/synth.v --partition-lef $(PORT_VIEWS)/mesquite_port.lef \
	  --out $(FLOW_BUILD)/top/floorplan
	$(call place_level,top)

# Constraints and taps before routing, on each placed level
.PHONY: early-port early-top
early-port: $(PORT_PLACE)/3_place.def
	$(SIGNOFF) run -j $(THREADS) signoff/mesquite_port.toml --early $(PORT_PLACE)/3_place.def

early-top: $(TOP_PLACE)/3_place.def
	$(SIGNOFF) run -j $(THREADS) signoff/mesquite_top.toml --early $(TOP_PLACE)/3_place.def
include tools/bench_poppy.mk

# Clock tree, routing, fill and GDS, a stage at a time. Each stage starts from
# the database that the stage before it saved, and reruns when that database
# or its own settings change.
LAYOUT_STAGES := cts grt route final
stage_files = flow/mesquite_$(1).mk flow/pre_cts.tcl flow/post_cts.tcl flow/stage_report.tcl constraints/mesquite_$(1).func.sdc \
  $(if $(filter top,$(1)),constraints/mesquite_top.shift.sdc flow/pre_cts_top.tcl flow/post_cts_top.tcl flow/clock_layers_top.tcl flow/final_rc.tcl flow/clock_mux_place.tcl tools/tree_tune.tcl)

stage_report = $(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) RUN_LOG_NAME_STEM=report_$(2) \
  REPORT_STAGE=$(2) REPORT_SDC=$(call orfs_results,$(1))/$(3) REPORT_OUT=$(abspath $(FLOW_BUILD)/$(1)/$(4)) REPORT_SPEF=$(5) \
  > $(FLOW_BUILD)/$(1)/$(4)/report.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/$(4)/report.log; exit 1; }

# Run flow steps into a stage's log, showing its tail on failure. The stage
# before it may have been kept while placement made the flow's folder anew, so
# its saved database and constraints are put back first.
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/$(2) $(call orfs_results,$(1))
	@for file in $(4); do cp $(FLOW_BUILD)/$(1)/$$file $(call orfs_results,$(1))/; done
	@echo "layout: mesquite_$(1) $(2) (log in $(FLOW_BUILD)/$(1)/$(2)/flow.log)"
	@$(call orfs,$(1)) $(3) $(LAYPNR_STAGE_SETTINGS) > $(FLOW_BUILD)/$(1)/$(2)/flow.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(1)/$(2)/flow.log; exit 1; }
endef

# Settings of the router's own steps: a skew bound for the tree builder, which
# otherwise spends skew on data paths, and copies of clock gates, so that a
# gated bank's own subtree stays shallow. The top's tree is built of LVT
# buffers: with the first threshold named for layout (RVT) its ten levels took
# core_clk to 605.0 ps at the slow corner against 600 (run 018); with LVT
# buffers the trial of run 019 read 503.3 ps, and 416.5 ps for ring_clk.
LAYPNR_STAGE_SETTINGS = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -max_skew $(CTS_MAX_SKEW_PS) -clone_clock_gates$(CTS_BUFFERS_$(1))'
CTS_BUFFERS_top := $(space)-buf_list {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
CTS_MAX_SKEW_PS := 60


define stage_rules
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-cts: $(FLOW_BUILD)/$(1)/cts/4_cts.odb
$(1)-grt: $(FLOW_BUILD)/$(1)/grt/5_1_grt.odb
$(1)-route: $(FLOW_BUILD)/$(1)/route/5_route.odb
$(1)-final: $(FLOW_BUILD)/$(1)/final/mesquite_$(1).gds

$(FLOW_BUILD)/$(1)/cts/inputs.sha: $(FLOW_BUILD)/$(1)/place/3_place.def always
	$$(call write_stamp,$(FLOW_BUILD)/$(1)/place/3_place.def $(call stage_files,$(1)),$(LAYPNR_STAGE_SETTINGS))
$(FLOW_BUILD)/$(1)/cts/4_cts.odb: $(FLOW_BUILD)/$(1)/cts/inputs.sha
	$$(call run_stage,$(1),cts,do-cts,)
	@$$(call stage_report,$(1),4_cts,4_cts.sdc,cts,)
	@cp $(call orfs_results,$(1))/4_cts.sdc $(FLOW_BUILD)/$(1)/cts/
	@cp $(call orfs_results,$(1))/4_cts.odb $$@
	@cat $(FLOW_BUILD)/$(1)/cts/timing.txt

$(FLOW_BUILD)/$(1)/grt/inputs.sha: $(FLOW_BUILD)/$(1)/cts/4_cts.odb always
	$$(call write_stamp,$(FLOW_BUILD)/$(1)/cts/4_cts.odb $(call stage_files,$(1)),)
$(FLOW_BUILD)/$(1)/grt/5_1_grt.odb: $(FLOW_BUILD)/$(1)/grt/inputs.sha
	$$(call run_stage,$(1),grt,do-grt,cts/4_cts.odb cts/4_cts.sdc)
	@grep -A12 "Final congestion report" $(call orfs_work,$(1))/logs/asap7/mesquite_$(1)/base/5_1_grt.log | tail -12
	@$$(call stage_report,$(1),5_1_grt,5_1_grt.sdc,grt,)
	@cp $(call orfs_results,$(1))/5_1_grt.sdc $(FLOW_BUILD)/$(1)/grt/
	@cp $(call orfs_results,$(1))/5_1_grt.odb $$@
	@cat $(FLOW_BUILD)/$(1)/grt/timing.txt

$(FLOW_BUILD)/$(1)/route/inputs.sha: $(FLOW_BUILD)/$(1)/grt/5_1_grt.odb always
	$$(call write_stamp,$(FLOW_BUILD)/$(1)/grt/5_1_grt.odb $(call stage_files,$(1)),)
$(FLOW_BUILD)/$(1)/route/5_route.odb: $(FLOW_BUILD)/$(1)/route/inputs.sha
	$$(call run_stage,$(1),route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,grt/5_1_grt.odb grt/5_1_grt.sdc)
	@grep -E "Total wire length|Number of violations|DRVs" $(call orfs_work,$(1))/logs/asap7/mesquite_$(1)/base/5_2_route.log | tail -3
	@cp $(call orfs_results,$(1))/5_route.sdc $(FLOW_BUILD)/$(1)/route/
	@cp $(call orfs_results,$(1))/5_route.odb $$@

$(FLOW_BUILD)/$(1)/final/inputs.sha: $(FLOW_BUILD)/$(1)/route/5_route.odb always
	$$(call write_stamp,$(FLOW_BUILD)/$(1)/route/5_route.odb $(call stage_files,$(1)),)
$(FLOW_BUILD)/$(1)/final/mesquite_$(1).gds: $(FLOW_BUILD)/$(1)/final/inputs.sha
	$$(call run_stage,$(1),final,do-finish do-gds,route/5_route.odb route/5_route.sdc)
	@for file in 6_final.def 6_final.v 6_final.spef 6_final.odb 6_final.sdc; do cp $(call orfs_results,$(1))/$$$$file $(FLOW_BUILD)/$(1)/final/; done
	@$$(call stage_report,$(1),6_final,6_final.sdc,final,$(abspath $(FLOW_BUILD)/$(1)/final/6_final.spef))
	@cp $(call orfs_results,$(1))/6_final.gds $$@
	@cat $(FLOW_BUILD)/$(1)/final/timing.txt
endef

$(eval $(call stage_rules,port))
$(eval $(call stage_rules,top))

# Hand-off views of the top: GDS, abstract, a timing view a mode and corner
# (each from its own session, without driving cells), netlist, parasitics and
# the constraints of each mode
TOP_VIEWS := $(FLOW_BUILD)/top/views
TOP_FINAL := $(FLOW_BUILD)/top/final

.PHONY: views
views: $(TOP_VIEWS)/mesquite_top.lef

$(TOP_VIEWS)/inputs.sha: $(TOP_FINAL)/mesquite_top.gds always
	$(call write_stamp,$(TOP_FINAL)/6_final.def $(TOP_FINAL)/6_final.spef $(TOP_FINAL)/6_final.v constraints/mesquite_top.func.sdc \
	  constraints/mesquite_top.shift.sdc flow/write_views.tcl,)

$(TOP_VIEWS)/mesquite_top.lef: $(TOP_VIEWS)/inputs.sha
	@echo "views: mesquite_top from its routed database (logs in $(TOP_VIEWS))"
	@for mode in $(VIEW_MODES); do grep -v "^set_driving_cell" constraints/mesquite_top.$$mode.sdc > $(TOP_VIEWS)/view_$$mode.sdc; done
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(call orfs,top) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views_$${mode}_$$corner CORNERS=$$corner \
	    VIEW_ODB=$(abspath $(TOP_FINAL)/6_final.odb) VIEW_MODE=$$mode VIEW_SDC=$(abspath $(TOP_VIEWS)/view_$$mode.sdc) VIEW_OUT=$(abspath $(TOP_VIEWS)) \
	    VIEW_SPEF=$(abspath $(TOP_FINAL)/6_final.spef) > $(TOP_VIEWS)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/$${mode}_$$corner.log; exit 1; }; \
	  echo "views: mesquite_top_$${mode}_$$corner.lib"; \
	done; done
	@cp $(TOP_FINAL)/mesquite_top.gds $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(TOP_VIEWS)/
	@for mode in $(VIEW_MODES); do cp constraints/mesquite_top.$$mode.sdc $(TOP_VIEWS)/; done
	@ls $(TOP_VIEWS)
include tools/reset_check.mk
