# Timing view and abstract, one mode and corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
set out $::env(VIEW_OUT)

# Time the routed level on its extracted wires, with its clock tree inside the arcs
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

set design $::env(DESIGN_NAME)
write_timing_model -scene $corner $out/${design}_$::env(VIEW_MODE)_$corner.lib
if {$corner eq "slow" && $::env(VIEW_MODE) eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
