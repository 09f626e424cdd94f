# Bad case top: a long trunk to one partition copy and a branch inside each

create_clock -name core_clk -period 1176 [get_ports clk]
set_input_delay -clock core_clk 0 [get_ports d]
set_output_delay -clock core_clk 0 [get_ports q]
