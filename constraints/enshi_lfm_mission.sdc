# The mode file sets its case analysis before reading this file, because the port budgets below
# count from the clock arrival at the registers that the case analysis leaves clocked.

# core_clk
create_clock -name core_clk -period 8.680 -waveform {0 4.340} [get_ports core_clk]

# axi_clk
# The SoC divides axi_clk from core_clk with coinciding rising edges, so both clocks share
# time zero and every crossing is timed as a synchronous path.
create_clock -name axi_clk -period 17.360 -waveform {0 8.680} [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# pixel stream in
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_outside -max 3.5 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs

# pixel stream out
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_outside -max 3.9 $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# register bus
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}$axi_outside -max 8.7 $register_inputs
set_input_delay {*}$axi_outside -min 0.0 $register_inputs
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_output_delay {*}$axi_outside -max 8.7 $register_outputs
set_output_delay {*}$axi_outside -min 0.0 $register_outputs

# interrupt and bist status
set status_outputs [get_ports {irq bist_done bist_fail}]
set_output_delay {*}$axi_outside -max 8.7 $status_outputs
set_output_delay {*}$axi_outside -min 0.0 $status_outputs

# resets, half a period of their own clock
set_input_delay {*}$core_outside -max 4.34 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside -max 8.68 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0.0 [get_ports axi_rst_n]

# scan ports
# Chain 0 holds the axi_clk flops and chains 1 to 7 the core_clk flops. Outside shift the scan
# ports carry no data that the SoC samples, so they keep half a period of their chain's clock,
# as the resets do.
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4.34 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.34 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 8.68 [get_ports {scan_in[0]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$axi_outside -max 8.68 [get_ports {scan_out[0]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[0]}]
