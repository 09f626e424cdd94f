# Bad case partition

create_clock -name core_clk -period 300 [get_ports clk]
