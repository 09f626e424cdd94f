# Partition timing view and abstract, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
set out $::env(VIEW_OUT)

# Time the placed partition with ideal clocks at its pins
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $out/mesquite_port_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/mesquite_port.lef
}
