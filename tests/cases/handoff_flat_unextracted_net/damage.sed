s/\<clknet_0_clk\>/clknet_0_clk_renamed/g
