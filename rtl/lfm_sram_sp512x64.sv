module lfm_sram_sp512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_open,
  input  logic        test_mode,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,

  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,

  output logic [63:0] dout
);

  logic        macro_clk;
  logic        access_clk;
  logic        bist_clk;
  logic        dout_clk;

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [63:0] bist_din_q;
  logic        read_done_q;
  logic [63:0] macro_dout;

  // The macro and its enables are clocked from a request until its read data is captured, and
  // throughout BIST. The gates of this wrapper are stage gates, so clk comes from a unit gate. The
  // macro gate also opens with the owning unit's reset_open, because a simulation that starts with
  // the reset low applies the asynchronous reset only at a clock edge.
  lfm_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (men || men_q || read_done_q || bist_enable || reset_open),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q      <= 1'b0;
      bist_men_q <= 1'b0;
    end else begin
      men_q      <= men;
      bist_men_q <= bist_men;
    end
  end

  // macro inputs, each group clocked only when it loads
  // The write data is not registered here. The line buffer holds it in a register of this SRAM
  // from before the request until after the macro has taken it.
  lfm_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (men),
    .test_mode (test_mode),
    .gated_clk (access_clk)
  );

  // The BIST inputs load on every clock of BIST, because the per-access enable comes from the
  // engine across the die and would reach a gate enable too late.
  lfm_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (bist_enable),
    .test_mode (test_mode),
    .gated_clk (bist_clk)
  );

  always_ff @(posedge access_clk) begin
    wen_q  <= wen;
    ren_q  <= ren;
    addr_q <= addr;
  end

  always_ff @(posedge bist_clk) begin
    bist_wen_q  <= bist_wen;
    bist_ren_q  <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_din_q  <= bist_din;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din_q),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read capture, shared by function and bist
  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= (men_q && ren_q && !bist_enable) || (bist_men_q && bist_ren_q && bist_enable);
    end
  end

  lfm_clock_gate u_dout_gate (
    .clk       (clk),
    .enable    (read_done_q),
    .test_mode (test_mode),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout <= macro_dout;
  end

  // the datasheet forbids any access in the clock before and after A_BIST_EN changes
  logic bist_enable_q;
  logic quiet_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      quiet_q       <= 1'b1;
    end else begin
      bist_enable_q <= bist_enable;
      quiet_q       <= !men_q && !bist_men_q;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  bist_switch_quiet : assert property (@(posedge clk) disable iff (!rst_n)
    (bist_enable != bist_enable_q) |-> (quiet_q && !men_q && !bist_men_q));
  /* verilator lint_on SYNCASYNCNET */

endmodule
