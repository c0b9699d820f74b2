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

  // macro pins, port b of ts0 and ts1 at 10 and 11
  localparam int PORTS = MACROS + 2;

  logic [PORTS-1:0] bist_select;
  logic [PORTS-1:0] bist_men;
  logic [PORTS-1:0] bist_wen;
  logic [PORTS-1:0] bist_ren;
  logic [PORTS-1:0] function_men;

`define PORT_PINS(index, macro, port) \
  assign bist_select[index]  = macro .``port``_BIST_EN; \
  assign bist_men[index]     = macro .``port``_BIST_MEN; \
  assign bist_wen[index]     = macro .``port``_BIST_WEN; \
  assign bist_ren[index]     = macro .``port``_BIST_REN; \
  assign function_men[index] = macro .``port``_MEN;

  `PORT_PINS(0, `SRAM_LB0A, A)
  `PORT_PINS(1, `SRAM_LB0B, A)
  `PORT_PINS(2, `SRAM_LB1A, A)
  `PORT_PINS(3, `SRAM_LB1B, A)
  `PORT_PINS(4, `SRAM_LB2A, A)
  `PORT_PINS(5, `SRAM_LB2B, A)
  `PORT_PINS(6, `SRAM_LB3A, A)
  `PORT_PINS(7, `SRAM_LB3B, A)
  `PORT_PINS(8, `SRAM_TS0, A)
  `PORT_PINS(9, `SRAM_TS1, A)
  `PORT_PINS(10, `SRAM_TS0, B)
  `PORT_PINS(11, `SRAM_TS1, B)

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
  string port_name [PORTS] = '{"lb0a A", "lb0b A", "lb1a A", "lb1b A", "lb2a A", "lb2b A", "lb3a A", "lb3b A",
                               "ts0 A", "ts1 A", "ts0 B", "ts1 B"};
  int    port_macro [PORTS] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 8, 9};
  int    cycle;
  int    first_men [MACROS];
  int    last_men  [MACROS];
  int    reads     [PORTS];
  int    writes    [PORTS];
  int    men_alone [PORTS];
  int    men_alone_first [PORTS];
  int    near_change [PORTS];
  int    near_change_first [PORTS];
  int    both_ports [2];
  int    both_ports_first [2];
  int    select_split;
  int    select_split_first;
  int    select_rise;
  int    select_fall;
  int    bist_rise;
  int    done_rise;
  int    exit_start;
  int    errors;

  logic [PORTS-1:0] select_last;
  logic [PORTS-1:0] access_last;
  logic [PORTS-1:0] access;

  assign access = bist_men | function_men;

  initial begin
    cycle = 0;
    select_rise = -1;
    select_fall = -1;
    select_last = '0;
    access_last = '0;
    select_split = 0;
    select_split_first = -1;
    both_ports = '{0, 0};
    both_ports_first = '{-1, -1};
    for (int m = 0; m < MACROS; m++) begin
      first_men[m] = -1;
      last_men[m]  = -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      reads[p]             = 0;
      writes[p]            = 0;
      men_alone[p]         = 0;
      men_alone_first[p]   = -1;
      near_change[p]       = 0;
      near_change_first[p] = -1;
    end
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (bist_men[p] && bist_select[p]) begin
        if (first_men[port_macro[p]] < 0) first_men[port_macro[p]] = cycle;
        last_men[port_macro[p]] = cycle;
        if (bist_wen[p]) writes[p]++;
        if (bist_ren[p] && !bist_wen[p]) reads[p]++;
      end
      if (bist_men[p] && !bist_select[p]) begin
        if (men_alone[p]++ == 0) men_alone_first[p] = cycle;
      end
      if (bist_select[p] != select_last[p] && (access[p] || access_last[p])) begin
        if (near_change[p]++ == 0) near_change_first[p] = cycle;
      end
    end
    // the two-port macros have no collision handling
    for (int t = 0; t < 2; t++) begin
      if (access[8+t] && access[10+t]) begin
        if (both_ports[t]++ == 0) both_ports_first[t] = cycle;
      end
    end
    if (bist_select != '0 && bist_select != '1) begin
      if (select_split++ == 0) select_split_first = cycle;
    end
    if (select_rise < 0 && bist_select == '1) select_rise = cycle;
    if (select_rise >= 0 && select_fall < 0 && bist_select == '0) select_fall = cycle;
    select_last = bist_select;
    access_last = access;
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
    for (int p = 0; p < PORTS; p++)
      $display("ACCESS %s reads %0d writes %0d", port_name[p], reads[p], writes[p]);

    // pin rules, one line for each rule and port
    for (int p = 0; p < PORTS; p++) begin
      if (men_alone[p] != 0)
        fail($sformatf("%s_BIST_MEN high with its BIST_EN low at %0d clocks, the first at clock %0d", port_name[p],
                       men_alone[p], men_alone_first[p]));
      if (near_change[p] != 0)
        fail($sformatf("%s accessed next to a change of its BIST_EN at %0d clocks, the first at clock %0d",
                       port_name[p], near_change[p], near_change_first[p]));
    end
    for (int t = 0; t < 2; t++) begin
      if (both_ports[t] != 0)
        fail($sformatf("%s accessed through both ports at one edge at %0d clocks, the first at clock %0d",
                       fault.macro_name[8+t], both_ports[t], both_ports_first[t]));
    end
    if (select_split != 0)
      fail($sformatf("BIST_EN differs between ports at %0d clocks, the first at clock %0d", select_split,
                     select_split_first));
    $display("run bist: %0d clocks, %0d errors", cycle, errors);
    $finish(0);
  end

endmodule
