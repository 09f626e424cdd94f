# Timing repair after the clock tree

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Free the scan enable and inputs, so that hold repair sees the shift paths
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

# Give the scan inputs a hold check against the core tree, 30 ps early because shift times them from the mean arrival of every tree
set_input_delay {*}[at_mean_arrival core_clk] -min -30 [get_ports {scan_in[*]}]

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
