# Cell bars for the floorplan's repair

# Bar the same cells as the later stages, which the floorplan step leaves out
set_dont_use $::env(DONT_USE_CELLS)
