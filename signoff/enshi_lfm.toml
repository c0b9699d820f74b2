include = "signoff/enshi_lfm.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/enshi_lfm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/enshi_lfm/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/enshi_lfm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enshi_lfm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enshi_lfm_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/enshi_lfm_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[power]
workload = "test=workload_full"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the RTL's flops and are stitched into chains after placement"

[[timing.port]]
name = "bist_en"
modes = ["bist"]
input_ns = [0.0, 8.7]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 4.34]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 4.34]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 20.0]

# Structure: ports that the interface fixes but the register file does not use.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp"]
reason = "every write is answered OKAY: unmapped, read-only and statistics-window writes are ignored (Interface, register bus)"

[[allow]]
what = "constant_output"
names = ["s_axil_rresp[0]"]
reason = "a read answers OKAY (0) or SLVERR (2) only, so bit 0 of the response is always 0 (Interface, ports)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the register file decodes byte addresses from bit 2 up (Interface, registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[31]", "s_axil_wdata[30]", "s_axil_wdata[29]", "s_axil_wdata[28]", "s_axil_wdata[27]",
  "s_axil_wdata[26]", "s_axil_wdata[25]", "s_axil_wdata[24]", "s_axil_wdata[23]", "s_axil_wdata[22]",
  "s_axil_wdata[21]", "s_axil_wdata[20]", "s_axil_wstrb[3]"]
reason = "no writable register field lies above bit 19, so the top write-data bits and the strobe of the top byte are never stored (Interface, registers)"
