# Bad case top: both copies on one clock, timing met

create_clock -name core_clk -period 300 [get_ports clk]
set_input_delay -clock core_clk 50 [get_ports {d spare_in}]
set_output_delay -clock core_clk 0 [get_ports q]
