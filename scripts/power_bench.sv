module power_bench;

  enshi_lfm_tb tb ();

  // sram enables
  logic [7:0] line_men;
  logic [7:0] line_bist_men;
  logic [1:0] stats_read_men;
  logic [1:0] stats_write_men;
  logic [1:0] stats_bist_men;
  logic       line_bist_en;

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
  assign line_bist_en = tb.dut.\u_line_buffer.u_lb0a.u_macro .A_BIST_EN;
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
  assign line_bist_en = tb.dut.u_line_buffer.u_lb0a.u_macro.A_BIST_EN;
`endif

  // Accesses of each SRAM port, counted by the state of MEN, WEN and REN at every rising edge of
  // its clock pin. STA takes the duty of each pin alone, which undercounts the energy of the
  // clock pin's conditional states, so the power check weighs these counts itself.
  localparam int PORTS = 24;

  logic [PORTS-1:0] port_clk;
  logic [PORTS-1:0] port_men;
  logic [PORTS-1:0] port_wen;
  logic [PORTS-1:0] port_ren;
  longint           access [PORTS][8];
  string            port_name [PORTS] = '{
    "lb0a A", "lb0a A_BIST", "lb0b A", "lb0b A_BIST",
    "lb1a A", "lb1a A_BIST", "lb1b A", "lb1b A_BIST",
    "lb2a A", "lb2a A_BIST", "lb2b A", "lb2b A_BIST",
    "lb3a A", "lb3a A_BIST", "lb3b A", "lb3b A_BIST",
    "ts0 A", "ts0 B", "ts0 A_BIST", "ts0 B_BIST",
    "ts1 A", "ts1 B", "ts1 A_BIST", "ts1 B_BIST"
  };

`define SRAM_PORT(index, macro, port) \
  assign port_clk[index] = macro .port``_CLK; \
  assign port_men[index] = macro .port``_MEN; \
  assign port_wen[index] = macro .port``_WEN; \
  assign port_ren[index] = macro .port``_REN;

`ifdef NETLIST
  `SRAM_PORT(0, tb.dut.\u_line_buffer.u_lb0a.u_macro , A)
  `SRAM_PORT(1, tb.dut.\u_line_buffer.u_lb0a.u_macro , A_BIST)
  `SRAM_PORT(2, tb.dut.\u_line_buffer.u_lb0b.u_macro , A)
  `SRAM_PORT(3, tb.dut.\u_line_buffer.u_lb0b.u_macro , A_BIST)
  `SRAM_PORT(4, tb.dut.\u_line_buffer.u_lb1a.u_macro , A)
  `SRAM_PORT(5, tb.dut.\u_line_buffer.u_lb1a.u_macro , A_BIST)
  `SRAM_PORT(6, tb.dut.\u_line_buffer.u_lb1b.u_macro , A)
  `SRAM_PORT(7, tb.dut.\u_line_buffer.u_lb1b.u_macro , A_BIST)
  `SRAM_PORT(8, tb.dut.\u_line_buffer.u_lb2a.u_macro , A)
  `SRAM_PORT(9, tb.dut.\u_line_buffer.u_lb2a.u_macro , A_BIST)
  `SRAM_PORT(10, tb.dut.\u_line_buffer.u_lb2b.u_macro , A)
  `SRAM_PORT(11, tb.dut.\u_line_buffer.u_lb2b.u_macro , A_BIST)
  `SRAM_PORT(12, tb.dut.\u_line_buffer.u_lb3a.u_macro , A)
  `SRAM_PORT(13, tb.dut.\u_line_buffer.u_lb3a.u_macro , A_BIST)
  `SRAM_PORT(14, tb.dut.\u_line_buffer.u_lb3b.u_macro , A)
  `SRAM_PORT(15, tb.dut.\u_line_buffer.u_lb3b.u_macro , A_BIST)
  `SRAM_PORT(16, tb.dut.\u_tile_stats.u_ts0.u_macro , A)
  `SRAM_PORT(17, tb.dut.\u_tile_stats.u_ts0.u_macro , B)
  `SRAM_PORT(18, tb.dut.\u_tile_stats.u_ts0.u_macro , A_BIST)
  `SRAM_PORT(19, tb.dut.\u_tile_stats.u_ts0.u_macro , B_BIST)
  `SRAM_PORT(20, tb.dut.\u_tile_stats.u_ts1.u_macro , A)
  `SRAM_PORT(21, tb.dut.\u_tile_stats.u_ts1.u_macro , B)
  `SRAM_PORT(22, tb.dut.\u_tile_stats.u_ts1.u_macro , A_BIST)
  `SRAM_PORT(23, tb.dut.\u_tile_stats.u_ts1.u_macro , B_BIST)
`else
  `SRAM_PORT(0, tb.dut.u_line_buffer.u_lb0a.u_macro, A)
  `SRAM_PORT(1, tb.dut.u_line_buffer.u_lb0a.u_macro, A_BIST)
  `SRAM_PORT(2, tb.dut.u_line_buffer.u_lb0b.u_macro, A)
  `SRAM_PORT(3, tb.dut.u_line_buffer.u_lb0b.u_macro, A_BIST)
  `SRAM_PORT(4, tb.dut.u_line_buffer.u_lb1a.u_macro, A)
  `SRAM_PORT(5, tb.dut.u_line_buffer.u_lb1a.u_macro, A_BIST)
  `SRAM_PORT(6, tb.dut.u_line_buffer.u_lb1b.u_macro, A)
  `SRAM_PORT(7, tb.dut.u_line_buffer.u_lb1b.u_macro, A_BIST)
  `SRAM_PORT(8, tb.dut.u_line_buffer.u_lb2a.u_macro, A)
  `SRAM_PORT(9, tb.dut.u_line_buffer.u_lb2a.u_macro, A_BIST)
  `SRAM_PORT(10, tb.dut.u_line_buffer.u_lb2b.u_macro, A)
  `SRAM_PORT(11, tb.dut.u_line_buffer.u_lb2b.u_macro, A_BIST)
  `SRAM_PORT(12, tb.dut.u_line_buffer.u_lb3a.u_macro, A)
  `SRAM_PORT(13, tb.dut.u_line_buffer.u_lb3a.u_macro, A_BIST)
  `SRAM_PORT(14, tb.dut.u_line_buffer.u_lb3b.u_macro, A)
  `SRAM_PORT(15, tb.dut.u_line_buffer.u_lb3b.u_macro, A_BIST)
  `SRAM_PORT(16, tb.dut.u_tile_stats.u_ts0.u_macro, A)
  `SRAM_PORT(17, tb.dut.u_tile_stats.u_ts0.u_macro, B)
  `SRAM_PORT(18, tb.dut.u_tile_stats.u_ts0.u_macro, A_BIST)
  `SRAM_PORT(19, tb.dut.u_tile_stats.u_ts0.u_macro, B_BIST)
  `SRAM_PORT(20, tb.dut.u_tile_stats.u_ts1.u_macro, A)
  `SRAM_PORT(21, tb.dut.u_tile_stats.u_ts1.u_macro, B)
  `SRAM_PORT(22, tb.dut.u_tile_stats.u_ts1.u_macro, A_BIST)
  `SRAM_PORT(23, tb.dut.u_tile_stats.u_ts1.u_macro, B_BIST)
`endif

  initial begin
    for (int port = 0; port < PORTS; port++) for (int state = 0; state < 8; state++) access[port][state] = 0;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always @(posedge port_clk[port]) access[port][{port_men[port], port_wen[port], port_ren[port]}]++;
  end

  // one line a port, counts indexed by {MEN, WEN, REN}
  final begin
    for (int port = 0; port < PORTS; port++)
      $display("SRAM ACCESS %s %0d %0d %0d %0d %0d %0d %0d %0d", port_name[port], access[port][0], access[port][1],
               access[port][2], access[port][3], access[port][4], access[port][5], access[port][6], access[port][7]);
  end

  // the SAIF writer counts from time zero whenever the file is opened, so it covers the whole run
  string saif_file;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, power_bench);
    end
  end

  // A run can end at the rise of A_BIST_EN of the first SRAM group or at bist_done, so that two
  // such runs bound the SAIF of the March C- interval.
  string saif_stop;

  initial begin
    if (!$value$plusargs("saif_stop=%s", saif_stop)) saif_stop = "";
    else if (saif_stop != "bist_start" && saif_stop != "bist_done") $fatal(1, "unknown +saif_stop=%s", saif_stop);
  end

  always @(posedge tb.core_clk) begin
    if ((saif_stop == "bist_start" && line_bist_en) || (saif_stop == "bist_done" && tb.bist_done)) begin
      $display("SAIF STOP %s at clock %0d", saif_stop, tb.cycle);
      $finish(0);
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
