# Setup repair after detailed placement

# Repair setup only; hold waits for the clock tree, whose skew decides it
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
