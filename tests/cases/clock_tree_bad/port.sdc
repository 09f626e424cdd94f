# Bad case partition

create_clock -name core_clk -period 1176 [get_ports clk]
