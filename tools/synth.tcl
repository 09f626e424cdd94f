# Gate synthesis of one level

set out $::env(SYNTH_OUT)
file mkdir $out

# Read the slow corner
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Leave 5% of each register path for what placement loses to wires, on top of
# the constraints' own derate
set_layout_estimate -figures {derate 0.05}

# Keep every register under its source name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters $::env(SYNTH_SOURCES)
link_design $::env(SYNTH_TOP)

# Keep every kit cell that the RTL instantiates: the clock gates, also one
# whose enable is constant, and the gates of the clock and reset selects
set kit_cells [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, keeping the stages for the equivalence check
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
