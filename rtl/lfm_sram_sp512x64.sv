module lfm_sram_sp512x64 (
  input  logic        clk,
  input  logic        rst_n,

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

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [63:0] bist_din_q;
  logic        read_done_q;
  logic [63:0] macro_dout;

  // macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q      <= 1'b0;
      wen_q      <= 1'b0;
      ren_q      <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q      <= men;
      wen_q      <= wen;
      ren_q      <= ren;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (men) begin
      addr_q <= addr;
      din_q  <= din;
    end
    if (bist_men) begin
      bist_addr_q <= bist_addr;
      bist_din_q  <= bist_din;
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din_q),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read capture, shared by function and bist
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= (men_q && ren_q && !bist_enable) || (bist_men_q && bist_ren_q && bist_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (read_done_q) begin
      dout <= macro_dout;
    end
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

  bist_switch_quiet : assert property (@(posedge clk) disable iff (!rst_n)
    (bist_enable != bist_enable_q) |-> (quiet_q && !men_q && !bist_men_q));

endmodule
