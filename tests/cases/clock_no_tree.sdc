create_clock -name clk -period 7.348 [get_ports clk]
