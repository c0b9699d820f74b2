# Shift mode switches both clock multiplexers to scan_clk and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

# Shift mode selects the scan data input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period 40.000 -waveform {0 20.000} [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$scan_outside -max 8.7 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 8.7 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# mission ports
# The tester holds the mission ports while the chains shift. They keep their mission budgets,
# and the resets half a period, against scan_clk.
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$scan_outside -max 3.5 $pixel_inputs
set_input_delay {*}$scan_outside -min 0.0 $pixel_inputs
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$scan_outside -max 3.9 $pixel_outputs
set_output_delay {*}$scan_outside -min 0.0 $pixel_outputs

set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready bist_en}]
set_input_delay {*}$scan_outside -max 8.7 $register_inputs
set_input_delay {*}$scan_outside -min 0.0 $register_inputs
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq bist_done bist_fail}]
set_output_delay {*}$scan_outside -max 8.7 $register_outputs
set_output_delay {*}$scan_outside -min 0.0 $register_outputs

set_input_delay {*}$scan_outside -max 20.0 [get_ports {core_rst_n axi_rst_n}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {core_rst_n axi_rst_n}]
