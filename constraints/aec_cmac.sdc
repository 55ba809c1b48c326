create_clock -name clk -period 889 [get_ports clk]
