create_clock -name clk -period 889 [get_ports clk]
set_input_delay -clock clk -max 622 [get_ports {micin_* bc_*}]
set_input_transition 20 [all_inputs]
