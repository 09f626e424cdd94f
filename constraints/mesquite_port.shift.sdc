# Port partition, scan shift

set scan_period 10000

# Clocks
# The top's clock muxes put scan_clk on all three clock pins in shift, so one clock with three sources stands for it.
create_clock -name scan_clk -period $scan_period [get_ports {core_clk port_clk ring_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Shift holds test_mode and scan_en high, so resets bypass their synchronizers and every scan flop loads SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Resets stay deasserted while the chains shift, so their pins are held high and their bypass paths leave shift timing.
set_case_analysis 1 [get_ports {rst_core_n rst_port_n rst_ring_n}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Every signal pin, scan_clk
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {test_mode scan_en rst_core_n rst_port_n rst_ring_n}} { lappend shift_inputs $port }
}
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan flop data inputs
# While scan_en is high every scan flop loads SI, so no path into the D pin of a scan flop is captured in shift. The kit's
# scan flop keeps its D hold check whatever scan_en is, so that check is taken off here for paths from registers, and kept
# for paths from ports, whose budgets hold in every mode; setup stays. The shift simulation
# of every chain, with the functional logic free, shows the D inputs ignored.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == D"]
