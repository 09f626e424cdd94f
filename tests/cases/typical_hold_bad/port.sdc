# Bad case partition: the capture clock runs six buffers behind the launch clock, so the direct path misses hold

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_input_delay -clock core_clk 0 [get_ports d]
set_output_delay -clock core_clk 0 [get_ports q]
