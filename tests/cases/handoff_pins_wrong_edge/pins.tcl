set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:155.7-165.7
set_io_pin_constraint -pin_names [port_names m_axis_*] -region left:155.7-165.7
set_io_pin_constraint -pin_names clk -region bottom:240.3-241.3
set_io_pin_constraint -pin_names [port_names {csr_* reg_clk reg_rst_n}] \
  -region bottom:242.8-336.2
set_io_pin_constraint -pin_names [port_names {rst_n test_mode scan_en scan_in* scan_out*}] \
  -region bottom:154.7-238.8
