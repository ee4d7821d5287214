create_clock -name clk -period 1176 [get_ports clk]
