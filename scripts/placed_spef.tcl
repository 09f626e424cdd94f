# Estimated parasitics of a placed level

foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_def $::env(SPEF_DEF)

# Estimate the wires from the placement, with the kit's layer values
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
