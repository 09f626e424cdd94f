# Partition timing view and abstract, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
set out $::env(VIEW_OUT)

# Time the routed partition on its extracted wires, with its clock tree inside the arcs
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -scene $corner $out/mesquite_port_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/mesquite_port.lef
}
