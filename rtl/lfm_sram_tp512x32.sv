module lfm_sram_tp512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_open,
  input  logic        test_mode,

  input  logic        read_men,
  input  logic [8:0]  read_addr,
  input  logic        write_men,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,

  output logic [31:0] dout
);

  logic        macro_clk;
  logic        read_clk;
  logic        write_clk;
  logic        bist_clk;
  logic        dout_clk;

  logic        read_men_q;
  logic [8:0]  read_addr_q;
  logic        write_men_q;
  logic [8:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [8:0]  bist_addr_q;
  logic [31:0] bist_din_q;
  logic        read_done_q;
  logic [31:0] macro_dout_a;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_dout_b;
  /* verilator lint_on UNUSEDSIGNAL */

  // The macro and its enables are clocked from a request until its read data is captured, and
  // throughout BIST. The gates of this wrapper are stage gates, so clk comes from a unit gate. The
  // macro gate also opens with the owning unit's reset_open, because a simulation that starts with
  // the reset low applies the asynchronous reset only at a clock edge.
  lfm_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (read_men || write_men || read_men_q || write_men_q || read_done_q || bist_enable || reset_open),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_men_q   <= 1'b0;
      write_men_q  <= 1'b0;
      bist_read_q  <= 1'b0;
      bist_write_q <= 1'b0;
    end else begin
      read_men_q   <= read_men;
      write_men_q  <= write_men;
      bist_read_q  <= bist_men && bist_ren;
      bist_write_q <= bist_men && bist_wen;
    end
  end

  // macro inputs, each group clocked only when it loads
  lfm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_men),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  lfm_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_men),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  // The BIST inputs load on every clock of BIST, because the per-access enable comes from the
  // engine across the die and would reach a gate enable too late.
  lfm_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (bist_enable),
    .test_mode (test_mode),
    .gated_clk (bist_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr_q <= read_addr;
  end

  always_ff @(posedge write_clk) begin
    write_addr_q <= write_addr;
    write_data_q <= write_data;
  end

  always_ff @(posedge bist_clk) begin
    bist_addr_q <= bist_addr;
    bist_din_q  <= bist_din;
  end

  // port a reads and port b writes, in bist as in the function
  // BIST writes through port B so that its write path is tested too. A word written through B is
  // read through A at the next edge at the earliest, never at the same edge, because the macro has
  // no collision handling between its ports.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (read_men_q),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_addr_q),
    .A_DIN       ({32{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read_q),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (macro_clk),
    .B_MEN       (write_men_q),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr_q),
    .B_DIN       (write_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (macro_clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_write_q),
    .B_BIST_WEN  (bist_write_q),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  (bist_din_q),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read capture, shared by function and bist
  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= (read_men_q && !bist_enable) || (bist_read_q && bist_enable);
    end
  end

  lfm_clock_gate u_dout_gate (
    .clk       (clk),
    .enable    (read_done_q),
    .test_mode (test_mode),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout <= macro_dout_a;
  end

  // the datasheet forbids any access in the clock before and after A_BIST_EN or B_BIST_EN changes
  logic bist_enable_q;
  logic quiet_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      quiet_q       <= 1'b1;
    end else begin
      bist_enable_q <= bist_enable;
      quiet_q       <= !read_men_q && !write_men_q && !bist_read_q && !bist_write_q;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  bist_switch_quiet : assert property (@(posedge clk) disable iff (!rst_n)
    (bist_enable != bist_enable_q) |-> (quiet_q && !read_men_q && !write_men_q && !bist_read_q && !bist_write_q));
  /* verilator lint_on SYNCASYNCNET */

endmodule
