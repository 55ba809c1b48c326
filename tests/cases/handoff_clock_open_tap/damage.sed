s/\.clk(clk_tap_u_lane2)/.clk()/
