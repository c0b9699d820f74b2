module scan_bench;

  localparam int CHAINS     = 8;
  localparam int MAX_SHIFTS = 16384;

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

  localparam int MAX_PATTERNS = 8;

  int          shifts;
  int          length   [CHAINS];
  bit          inverted [CHAINS];
  logic [31:0] state    [CHAINS];
  bit          sent     [CHAINS][MAX_SHIFTS];
  bit          seen     [CHAINS][MAX_SHIFTS];
  int          failed;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // delay and polarity at which scan_out repeats scan_in over the whole run, -1 if none
  function automatic int delay_seen(input int chain, input bit invert);
    for (int delay = 0; delay < shifts / 2; delay++) begin
      bit match;
      match = 1;
      for (int t = delay; t < shifts && match; t++) match = seen[chain][t] == (sent[chain][t - delay] ^ invert);
      if (match) return delay;
    end
    return -1;
  endfunction

  // capture
  // Each pattern is shifted in, captured by one scan_clk pulse with scan_en low and test_mode still
  // high, and shifted out. The macro outputs are printed before the capture edge, because the
  // expected response needs the values that the flops behind them capture.
  string      load_file;
  logic [7:0] load_word [MAX_PATTERNS * MAX_SHIFTS];

  task automatic pulse();
    #10 scan_clk = 1'b1;
    #20 scan_clk = 1'b0;
    #10;
  endtask

  task automatic capture();
    int patterns;
    int load_shifts;
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS)
      $fatal(1, "+patterns=N missing or above %0d", MAX_PATTERNS);
    if (!$value$plusargs("load_shifts=%d", load_shifts) || load_shifts < 1 || load_shifts > MAX_SHIFTS)
      $fatal(1, "+load_shifts=N missing or above %0d", MAX_SHIFTS);
    $readmemb(load_file, load_word, 0, patterns * load_shifts - 1);

    #10;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      scan_en = 1'b1;
      for (int t = 0; t < load_shifts; t++) begin
        scan_in = load_word[pattern * load_shifts + t];
        pulse();
      end

      scan_en = 1'b0;
      scan_in = '0;
      $display("MACRO %0d lb0a A_DOUT %h", pattern, dut.\u_line_buffer.u_lb0a.u_macro .A_DOUT);
      $display("MACRO %0d lb0b A_DOUT %h", pattern, dut.\u_line_buffer.u_lb0b.u_macro .A_DOUT);
      $display("MACRO %0d lb1a A_DOUT %h", pattern, dut.\u_line_buffer.u_lb1a.u_macro .A_DOUT);
      $display("MACRO %0d lb1b A_DOUT %h", pattern, dut.\u_line_buffer.u_lb1b.u_macro .A_DOUT);
      $display("MACRO %0d lb2a A_DOUT %h", pattern, dut.\u_line_buffer.u_lb2a.u_macro .A_DOUT);
      $display("MACRO %0d lb2b A_DOUT %h", pattern, dut.\u_line_buffer.u_lb2b.u_macro .A_DOUT);
      $display("MACRO %0d lb3a A_DOUT %h", pattern, dut.\u_line_buffer.u_lb3a.u_macro .A_DOUT);
      $display("MACRO %0d lb3b A_DOUT %h", pattern, dut.\u_line_buffer.u_lb3b.u_macro .A_DOUT);
      $display("MACRO %0d ts0 A_DOUT %h", pattern, dut.\u_tile_stats.u_ts0.u_macro .A_DOUT);
      $display("MACRO %0d ts0 B_DOUT %h", pattern, dut.\u_tile_stats.u_ts0.u_macro .B_DOUT);
      $display("MACRO %0d ts1 A_DOUT %h", pattern, dut.\u_tile_stats.u_ts1.u_macro .A_DOUT);
      $display("MACRO %0d ts1 B_DOUT %h", pattern, dut.\u_tile_stats.u_ts1.u_macro .B_DOUT);
      pulse();

      scan_en = 1'b1;
      for (int t = 0; t < load_shifts; t++) begin
        $display("UNLOAD %0d %0d %b", pattern, t, scan_out);
        pulse();
      end
    end
    $display("CAPTURE DONE %0d patterns of %0d shifts", patterns, load_shifts);
  endtask

  initial begin
    core_clk       = 1'b0;
    axi_clk        = 1'b0;
    scan_clk       = 1'b0;
    core_rst_n     = 1'b1;
    axi_rst_n      = 1'b1;
    s_axis_tdata   = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tuser   = 1'b0;
    s_axis_tlast   = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    bist_en        = 1'b0;
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    scan_in        = '0;
    failed         = 0;

    if ($value$plusargs("capture=%s", load_file)) begin
      capture();
      $finish(0);
    end

    if (!$value$plusargs("shifts=%d", shifts) || shifts < 1 || shifts > MAX_SHIFTS)
      $fatal(1, "+shifts=N missing or above %0d", MAX_SHIFTS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "+length%0d=N missing", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) invert = 0;
      inverted[chain] = invert != 0;
      if (2 * length[chain] >= shifts) $fatal(1, "chain %0d of %0d flops needs more than %0d shifts", chain,
                                              length[chain], shifts);
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // scan_out sampled and scan_in driven 10 ns after each falling edge of the 40 ns scan_clk
    #10;
    for (int t = 0; t < shifts; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        state[chain] = xorshift(state[chain]);
        sent[chain][t] = state[chain][0];
        scan_in[chain] = sent[chain][t];
      end
      #10 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
      #10;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      int delay;
      bit invert;
      mismatches = 0;
      first = -1;
      for (int t = length[chain]; t < shifts; t++) begin
        if (seen[chain][t] != (sent[chain][t - length[chain]] ^ inverted[chain])) begin
          mismatches++;
          if (first < 0) first = t;
        end
      end
      invert = inverted[chain];
      delay = delay_seen(chain, invert);
      if (delay < 0) begin
        invert = !invert;
        delay = delay_seen(chain, invert);
      end
      if (mismatches != 0) failed++;
      $display("chain %0d: length %0d, inverted %0d, %0d bits compared, %0d mismatches%s, seen %s: %s", chain,
               length[chain], inverted[chain], shifts - length[chain], mismatches,
               first < 0 ? "" : $sformatf(" from shift %0d", first),
               delay < 0 ? "no delay" : $sformatf("delay %0d inverted %0d", delay, invert),
               mismatches == 0 ? "PASS" : "FAIL");
    end
    $display("SCAN %s: %0d shifts at 40 ns, %0d of %0d chains failed", failed == 0 ? "PASS" : "FAIL", shifts,
             failed, CHAINS);
    $finish(0);
  end

endmodule
