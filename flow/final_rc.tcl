# Supply layer resistance

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that the drop analysis can run
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
