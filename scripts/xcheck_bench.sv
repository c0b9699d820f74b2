`timescale 1ns / 1ps

module xcheck_bench;

  localparam real PERIOD = 8.68;

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b0;

  wire  [23:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         awready;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;
  wire         irq;
  wire         bist_done;
  wire         bist_fail;
  wire  [7:0]  scan_out;

  enshi_lfm dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .s_axis_tdata   (48'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .irq            (irq),
    .bist_en        (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // axi_clk is core_clk divided by two, rising edges together
  always begin
    #(PERIOD / 2.0) core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #(PERIOD / 2.0) core_clk = 1'b0;
  end

  // control outputs, sampled away from the edges
  wire [14:0] control = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, awready, wready, bresp, bvalid, arready,
                         rresp, rvalid, irq, bist_done, bist_fail};
  string names [15] = '{"bist_fail", "bist_done", "irq", "s_axil_rvalid", "s_axil_rresp[0]", "s_axil_rresp[1]",
                        "s_axil_arready", "s_axil_bvalid", "s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_wready",
                        "s_axil_awready", "m_axis_tlast", "m_axis_tuser", "m_axis_tvalid"};
  bit          checking = 0;
  int          samples = 0;
  int          unknown = 0;
  logic [14:0] reported = '0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < 15; i++) begin
        if (control[i] === 1'bx || control[i] === 1'bz) begin
          if (!reported[i]) $display("XCHECK unknown %s = %b at %0t ps", names[i], control[i], $time);
          reported[i] = 1'b1;
          unknown++;
        end
      end
    end
  end

  // reset both domains, run, read ID
  int          waited;
  bit          answered = 0;
  int          unknown_before = 0;

  initial begin
    repeat (2) @(posedge axi_clk);
    @(negedge core_clk);
    for (int i = 0; i < 15; i++) unknown_before += control[i] === 1'bx || control[i] === 1'bz;
    $display("XCHECK %0d of 15 control outputs unknown before reset", unknown_before);
    @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    core_rst_n <= 1'b0;
    repeat (8) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    checking = 1;
    repeat (6) @(posedge axi_clk);

    araddr <= 12'h000;
    arvalid <= 1'b1;
    rready <= 1'b1;
    for (waited = 0; waited < 16 && !answered; waited++) begin
      @(posedge axi_clk);
      if (arready === 1'b1) arvalid <= 1'b0;
      if (rvalid === 1'b1) begin
        answered = 1;
        $display("XCHECK ID read %h resp %b", rdata, rresp);
      end
    end
    rready <= 1'b0;

    repeat (6) @(posedge axi_clk);
    $display("XCHECK %0d samples, %0d unknown control values", samples, unknown);
    $finish;
  end

endmodule
