module power_bench;

  enshi_lfm_tb tb ();

  // sram enables
  logic [7:0] line_men;
  logic [7:0] line_bist_men;
  logic [1:0] stats_read_men;
  logic [1:0] stats_write_men;
  logic [1:0] stats_bist_men;

  // a flat netlist keeps each SRAM instance path as one escaped name
`ifdef NETLIST
  assign line_men[0] = tb.dut.\u_line_buffer.u_lb0a.u_macro .A_MEN;
  assign line_men[1] = tb.dut.\u_line_buffer.u_lb0b.u_macro .A_MEN;
  assign line_men[2] = tb.dut.\u_line_buffer.u_lb1a.u_macro .A_MEN;
  assign line_men[3] = tb.dut.\u_line_buffer.u_lb1b.u_macro .A_MEN;
  assign line_men[4] = tb.dut.\u_line_buffer.u_lb2a.u_macro .A_MEN;
  assign line_men[5] = tb.dut.\u_line_buffer.u_lb2b.u_macro .A_MEN;
  assign line_men[6] = tb.dut.\u_line_buffer.u_lb3a.u_macro .A_MEN;
  assign line_men[7] = tb.dut.\u_line_buffer.u_lb3b.u_macro .A_MEN;
  assign line_bist_men[0] = tb.dut.\u_line_buffer.u_lb0a.u_macro .A_BIST_MEN;
  assign line_bist_men[1] = tb.dut.\u_line_buffer.u_lb0b.u_macro .A_BIST_MEN;
  assign line_bist_men[2] = tb.dut.\u_line_buffer.u_lb1a.u_macro .A_BIST_MEN;
  assign line_bist_men[3] = tb.dut.\u_line_buffer.u_lb1b.u_macro .A_BIST_MEN;
  assign line_bist_men[4] = tb.dut.\u_line_buffer.u_lb2a.u_macro .A_BIST_MEN;
  assign line_bist_men[5] = tb.dut.\u_line_buffer.u_lb2b.u_macro .A_BIST_MEN;
  assign line_bist_men[6] = tb.dut.\u_line_buffer.u_lb3a.u_macro .A_BIST_MEN;
  assign line_bist_men[7] = tb.dut.\u_line_buffer.u_lb3b.u_macro .A_BIST_MEN;
  assign stats_read_men[0]  = tb.dut.\u_tile_stats.u_ts0.u_macro .A_MEN;
  assign stats_read_men[1]  = tb.dut.\u_tile_stats.u_ts1.u_macro .A_MEN;
  assign stats_write_men[0] = tb.dut.\u_tile_stats.u_ts0.u_macro .B_MEN;
  assign stats_write_men[1] = tb.dut.\u_tile_stats.u_ts1.u_macro .B_MEN;
  assign stats_bist_men[0]  = tb.dut.\u_tile_stats.u_ts0.u_macro .A_BIST_MEN;
  assign stats_bist_men[1]  = tb.dut.\u_tile_stats.u_ts1.u_macro .A_BIST_MEN;
`else
  assign line_men[0] = tb.dut.u_line_buffer.u_lb0a.u_macro.A_MEN;
  assign line_men[1] = tb.dut.u_line_buffer.u_lb0b.u_macro.A_MEN;
  assign line_men[2] = tb.dut.u_line_buffer.u_lb1a.u_macro.A_MEN;
  assign line_men[3] = tb.dut.u_line_buffer.u_lb1b.u_macro.A_MEN;
  assign line_men[4] = tb.dut.u_line_buffer.u_lb2a.u_macro.A_MEN;
  assign line_men[5] = tb.dut.u_line_buffer.u_lb2b.u_macro.A_MEN;
  assign line_men[6] = tb.dut.u_line_buffer.u_lb3a.u_macro.A_MEN;
  assign line_men[7] = tb.dut.u_line_buffer.u_lb3b.u_macro.A_MEN;
  assign line_bist_men[0] = tb.dut.u_line_buffer.u_lb0a.u_macro.A_BIST_MEN;
  assign line_bist_men[1] = tb.dut.u_line_buffer.u_lb0b.u_macro.A_BIST_MEN;
  assign line_bist_men[2] = tb.dut.u_line_buffer.u_lb1a.u_macro.A_BIST_MEN;
  assign line_bist_men[3] = tb.dut.u_line_buffer.u_lb1b.u_macro.A_BIST_MEN;
  assign line_bist_men[4] = tb.dut.u_line_buffer.u_lb2a.u_macro.A_BIST_MEN;
  assign line_bist_men[5] = tb.dut.u_line_buffer.u_lb2b.u_macro.A_BIST_MEN;
  assign line_bist_men[6] = tb.dut.u_line_buffer.u_lb3a.u_macro.A_BIST_MEN;
  assign line_bist_men[7] = tb.dut.u_line_buffer.u_lb3b.u_macro.A_BIST_MEN;
  assign stats_read_men[0]  = tb.dut.u_tile_stats.u_ts0.u_macro.A_MEN;
  assign stats_read_men[1]  = tb.dut.u_tile_stats.u_ts1.u_macro.A_MEN;
  assign stats_write_men[0] = tb.dut.u_tile_stats.u_ts0.u_macro.B_MEN;
  assign stats_write_men[1] = tb.dut.u_tile_stats.u_ts1.u_macro.B_MEN;
  assign stats_bist_men[0]  = tb.dut.u_tile_stats.u_ts0.u_macro.A_BIST_MEN;
  assign stats_bist_men[1]  = tb.dut.u_tile_stats.u_ts1.u_macro.A_BIST_MEN;
`endif

  // the SAIF writer counts from time zero whenever the file is opened, so it covers the whole run
  string saif_file;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, power_bench);
    end
  end

  // enable trace, one line for each change
  string       trace_file;
  int          trace;
  longint      cycle;
  logic [31:0] word;
  logic [31:0] last_word;

  initial begin
    trace = 0;
    cycle = 0;
    last_word = '1;
    if ($value$plusargs("enable_trace=%s", trace_file)) begin
      trace = $fopen(trace_file, "w");
      if (trace == 0) $fatal(1, "cannot write %s", trace_file);
      $fdisplay(trace, "# cycle word: [7:0] lb A_MEN, [15:8] lb A_BIST_MEN, [17:16] ts A_MEN, [19:18] ts B_MEN,");
      $fdisplay(trace, "# [21:20] ts A_BIST_MEN, [24] frame start in, [25] row end out, [26] core_rst_n");
    end
  end

  // Sampled in the active region of the core_clk rising edge, before the block's flops update, so
  // the word holds what the macros and the input flops see at that edge.
  always @(posedge tb.core_clk) begin
    word = {5'd0, tb.core_rst_n, tb.m_axis_tvalid && tb.m_axis_tlast, tb.s_axis_tvalid && tb.s_axis_tuser,
            2'd0, stats_bist_men, stats_write_men, stats_read_men, line_bist_men, line_men};
    if (trace != 0 && word !== last_word) $fdisplay(trace, "%0d %h", cycle, word);
    last_word = word;
    cycle++;
  end

  final begin
    if (trace != 0) begin
      $fdisplay(trace, "%0d end", cycle);
      $fclose(trace);
    end
  end

endmodule
