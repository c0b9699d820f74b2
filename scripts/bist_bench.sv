module bist_bench;

  localparam int    MACROS        = 10;
  localparam real   PERIOD_NS     = 8.68;
  localparam int    DONE_LIMIT    = 40000;
  localparam int    EXIT_LIMIT    = 64;

  logic        core_clk;
  logic        axi_clk;
  logic        scan_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic [47:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic [23:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        bist_en;
  logic        bist_done;
  logic        bist_fail;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  enshi_lfm dut (.*);

  // macro pins
  logic [MACROS-1:0] bist_men;
  logic [MACROS-1:0] bist_select;

  assign bist_men[0]    = dut.\u_line_buffer.u_lb0a.u_macro .A_BIST_MEN;
  assign bist_men[1]    = dut.\u_line_buffer.u_lb0b.u_macro .A_BIST_MEN;
  assign bist_men[2]    = dut.\u_line_buffer.u_lb1a.u_macro .A_BIST_MEN;
  assign bist_men[3]    = dut.\u_line_buffer.u_lb1b.u_macro .A_BIST_MEN;
  assign bist_men[4]    = dut.\u_line_buffer.u_lb2a.u_macro .A_BIST_MEN;
  assign bist_men[5]    = dut.\u_line_buffer.u_lb2b.u_macro .A_BIST_MEN;
  assign bist_men[6]    = dut.\u_line_buffer.u_lb3a.u_macro .A_BIST_MEN;
  assign bist_men[7]    = dut.\u_line_buffer.u_lb3b.u_macro .A_BIST_MEN;
  assign bist_men[8]    = dut.\u_tile_stats.u_ts0.u_macro .A_BIST_MEN;
  assign bist_men[9]    = dut.\u_tile_stats.u_ts1.u_macro .A_BIST_MEN;
  assign bist_select[0] = dut.\u_line_buffer.u_lb0a.u_macro .A_BIST_EN;
  assign bist_select[1] = dut.\u_line_buffer.u_lb0b.u_macro .A_BIST_EN;
  assign bist_select[2] = dut.\u_line_buffer.u_lb1a.u_macro .A_BIST_EN;
  assign bist_select[3] = dut.\u_line_buffer.u_lb1b.u_macro .A_BIST_EN;
  assign bist_select[4] = dut.\u_line_buffer.u_lb2a.u_macro .A_BIST_EN;
  assign bist_select[5] = dut.\u_line_buffer.u_lb2b.u_macro .A_BIST_EN;
  assign bist_select[6] = dut.\u_line_buffer.u_lb3a.u_macro .A_BIST_EN;
  assign bist_select[7] = dut.\u_line_buffer.u_lb3b.u_macro .A_BIST_EN;
  assign bist_select[8] = dut.\u_tile_stats.u_ts0.u_macro .A_BIST_EN;
  assign bist_select[9] = dut.\u_tile_stats.u_ts1.u_macro .A_BIST_EN;

  sram_fault fault ();

  // clocks, axi_clk at half the core rate with both rising together
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    scan_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // bist port activity by core clock
  int cycle;
  int first_men [MACROS];
  int last_men  [MACROS];
  int select_rise;
  int select_fall;
  int bist_rise;
  int done_rise;
  int exit_start;
  int errors;

  initial begin
    cycle = 0;
    select_rise = -1;
    select_fall = -1;
    for (int m = 0; m < MACROS; m++) begin
      first_men[m] = -1;
      last_men[m]  = -1;
    end
  end

  always @(posedge core_clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (bist_men[m]) begin
        if (first_men[m] < 0) first_men[m] = cycle;
        last_men[m] = cycle;
      end
    end
    if (bist_select != '0 && bist_select != '1)
      fail($sformatf("A_BIST_EN differs between macros (%b) at clock %0d", bist_select, cycle));
    if (select_rise < 0 && bist_select == '1) select_rise = cycle;
    if (select_rise >= 0 && select_fall < 0 && bist_select == '0) select_fall = cycle;
    cycle++;
  end

  // the interface keeps bist_fail low while bist_done is low
  always @(negedge axi_clk) begin
    if (bist_fail && !bist_done) fail($sformatf("bist_fail high with bist_done low at clock %0d", cycle));
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  // Register reads are driven and sampled at falling axi_clk edges, away from the rising edge at
  // which the slave registers its handshake.
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge axi_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (!s_axil_arready) begin
      @(negedge axi_clk);
      if (++waited > 16) begin
        fail($sformatf("read of %h not accepted", address));
        s_axil_arvalid = 1'b0;
        data = 'x;
        return;
      end
    end
    @(negedge axi_clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    waited = 0;
    while (!s_axil_rvalid) begin
      @(negedge axi_clk);
      if (++waited > 16) begin
        fail($sformatf("read of %h not answered", address));
        data = 'x;
        return;
      end
    end
    data = s_axil_rdata;
    if (s_axil_rresp != 2'b00) fail($sformatf("read of %h answered rresp %0d", address, s_axil_rresp));
    @(negedge axi_clk);
  endtask

  logic [31:0] status;

  initial begin
    core_rst_n     = 1'b1;
    axi_rst_n      = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tuser   = 1'b0;
    s_axis_tlast   = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    bist_en        = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    errors         = 0;
    bist_rise      = -1;
    done_rise      = -1;
    exit_start     = -1;

    // resets, with a falling edge on core_rst_n so that the asynchronous reset acts before any clock
    #0.1 core_rst_n = 1'b0;
    repeat (20) @(negedge axi_clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    repeat (8) @(negedge axi_clk);

    read_register(12'h0c8, status);
    $display("STATUS before %08h", status);

    // entry
    bist_en = 1'b1;
    bist_rise = cycle;
    while (!bist_done && cycle - bist_rise < DONE_LIMIT) @(negedge axi_clk);
    if (!bist_done) begin
      fail($sformatf("bist_done not seen within %0d clocks", DONE_LIMIT));
    end else begin
      done_rise = cycle;
      $display("DONE after %0d clocks", done_rise - bist_rise);
    end
    $display("PINS done %b fail %b", bist_done, bist_fail);
    read_register(12'h0c8, status);
    $display("STATUS done %08h", status);

    // exit
    bist_en = 1'b0;
    exit_start = cycle;
    while ((bist_done || bist_fail) && cycle - exit_start < EXIT_LIMIT) @(negedge axi_clk);
    repeat (8) @(negedge axi_clk);
    $display("PINS exit %b %b after %0d clocks", bist_done, bist_fail, cycle - exit_start);
    read_register(12'h0c8, status);
    $display("STATUS exit %08h", status);

    $display("SELECT rise %0d fall %0d", select_rise - bist_rise, select_fall < 0 ? -1 : select_fall - exit_start);
    for (int m = 0; m < MACROS; m++)
      $display("MEN %s first %0d last %0d", fault.macro_name[m], first_men[m] < 0 ? -1 : first_men[m] - bist_rise,
               last_men[m] < 0 ? -1 : last_men[m] - bist_rise);
    $display("run bist: %0d clocks, %0d errors", cycle, errors);
    $finish(0);
  end

endmodule
