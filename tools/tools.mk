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

# Layout through placement, on the stock flow
orfs_work = $(abspath $(FLOW_BUILD)/$(1)/orfs)
orfs_results = $(call orfs_work,$(1))/results/asap7/mesquite_$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/mesquite_$(1).mk) \
  WORK_HOME=$(call orfs_work,$(1)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(CELL_BARS)' SYNTH_NETLIST_FILES=$(abspath $(FLOW_BUILD)/$(1)/synth/synth.v) \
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
	  flow/floorplan.toml flow/bar_cells.tcl flow/repair_setup.tcl flow/pdn_port.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/placed_checks.tcl,cells=$(CELL_BARS))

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

# Partition views for the top: an abstract of the placed partition and one
# timing model a corner (the typical one for sign-off's power and early
# checks), each from its own session. The constraints lose their driving
# cells, which would count into every arc. They keep test_mode low, because
# the reset bypass would add arcs that functional mode never has, but free
# scan_en and scan_in, so that the view has the scan inputs' checks.
PORT_VIEWS := $(FLOW_BUILD)/port/views

.PHONY: port-views
port-views: $(PORT_VIEWS)/mesquite_port.lef

$(PORT_VIEWS)/mesquite_port.lef: $(PORT_PLACE)/3_place.def
	@echo "views: mesquite_port from its placed database"
	@mkdir -p $(PORT_VIEWS)
	@grep -v "^set_driving_cell\|^set_case_analysis 0 \[get_ports scan_en\]\|^set_case_analysis 0 \[get_ports {scan_in" \
	  constraints/mesquite_port.func.sdc > $(PORT_VIEWS)/view.sdc
	@for corner in slow fast typical; do \
	  $(call orfs,port) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEW_SOURCE=3_place VIEW_SDC=$(abspath $(PORT_VIEWS)/view.sdc) VIEW_OUT=$(abspath $(PORT_VIEWS)) \
	    > $(PORT_VIEWS)/$$corner.log 2>&1 || { tail -20 $(PORT_VIEWS)/$$corner.log; exit 1; }; \
	done

# Top layout through placement, with the partition as a block
TOP_PLACE := $(FLOW_BUILD)/top/place

.PHONY: top-place
top-place: $(TOP_PLACE)/3_place.def

$(TOP_PLACE)/inputs.sha: $(TOP_SYNTH)/synth.v $(PORT_VIEWS)/mesquite_port.lef always
	$(call write_stamp,$(TOP_SYNTH)/synth.v $(PORT_VIEWS)/mesquite_port.lef $(PORT_VIEWS)/mesquite_port_slow.lib \
	  $(PORT_VIEWS)/mesquite_port_fast.lib constraints/mesquite_top.func.sdc flow/mesquite_top.mk flow/floorplan.py \
	  flow/floorplan.toml flow/bar_cells.tcl flow/repair_setup.tcl flow/pdn_top.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/placed_checks.tcl,cells=$(CELL_BARS))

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
