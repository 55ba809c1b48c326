source /opt/signoff/sdc.tcl

# MODE
# The flow reads this file with no mode set, so scan_en and test_mode stay free and the shift paths
# through the clock gates are timed and get hold repair. Sign-off reads it once per mode.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set core_period 889
set register_period 4000
if {$mode eq "shift"} {
  set core_period 5000
  set register_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is a single typical view, so its arcs and checks carry 10% instead of 5%.
set srams [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -late 1.10 -cell_check $srams

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional sign-off holds scan off, so the clock gates follow their enables and the resets
  # come from their synchronisers.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # Shift sign-off holds every gate open through its test enable and the resets on their ports.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so they hold once the tree is built.
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# SPECTRA IN AND RESIDUALS OUT
set spectra_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 400 $spectra_in
set_input_delay {*}$core_outside -min 0 $spectra_in
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

set residual_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 355 $residual_out
set_output_delay {*}$core_outside -min 0 $residual_out
set_input_delay {*}$core_outside -max 355 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# REGISTER PORT
set register_in [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_out [get_ports {csr_rdata* csr_ack}]
set_input_delay {*}$register_outside -max 2000 $register_in
set_input_delay {*}$register_outside -min 0 $register_in
set_output_delay {*}$register_outside -max 2000 $register_out
set_output_delay {*}$register_outside -min 0 $register_out

# SCAN CHAINS
# The tester owns 2 ns of each shift cycle, and sign-off holds the chains to the same budget in
# functional mode. The flow times them at the core period with the whole cycle inside, which still
# gives the shift paths their hold repair without chasing a shift budget at 889 ps. Chain 15 runs
# on reg_clk and the other fifteen on clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]}]
set scan_budget 0
if {$mode eq "shift" || $mode eq "func"} {
  set scan_budget 2000
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[15]}]
if {$mode eq "func"} {
  # With scan_en held at 0 every scan flop takes D. A scan_in port reaches only the SI pin of its
  # chain's first flop, as the floorplan check's chain trace shows. Besides its checks under SE, each
  # SDFH view gives SI a default setup check with no condition, so that check is cut here. Hold stays
  # timed.
  set_false_path -setup -from [get_ports scan_in*]
  # A scan_out port is read only while shifting. Hold stays timed.
  set_false_path -setup -to [get_ports scan_out*]
}

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n are asserted with no relation to either clock. In functional mode each reaches
# only the first stage of its own two-flop synchroniser, and in test mode it also reaches the reset
# logic through the bypass mux.
set resets [get_ports {rst_n reg_rst_n}]
# The raw reset net is kept within one core cycle of its port.
set_max_delay 889 -ignore_clock_latency -from $resets
# The synchroniser resolves the edge, so a hold check on it means nothing.
set_false_path -hold -from $resets

# REGISTER CROSSING
# clk and reg_clk are asynchronous. Every path between them is a request or completion level into
# the first stage of an aec_sync pair, or the address, write data and read data, which stay stable
# from before the synchronised level that qualifies them until the handshake ends.
# Request level, address and write data into the core, within one core cycle.
set_max_delay 889 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Completion level and read data back to the register side, within one core cycle.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Unrelated clocks have no hold relation, and the handshake keeps the held data stable.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Unrelated clocks have no hold relation, and the handshake keeps the held data stable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
