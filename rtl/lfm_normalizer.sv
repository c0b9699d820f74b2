module lfm_normalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [10:0] in_x,
  input  logic [10:0] in_y,

  input  logic [47:0] black,
  input  logic [63:0] ratio,

  output logic        norm_valid,
  output logic [79:0] norm_value,
  output logic [10:0] norm_x,
  output logic [10:0] norm_y
);

  logic                unit_clk;
  logic [3:1]          valid;
  logic [3:1]          stage_enable;
  logic [3:1]          stage_clk;

  logic [3:0][11:0]    difference;
  logic [3:0][11:0]    product_low;
  logic [3:0][19:0]    product_high;
  logic [2:1][10:0]    x;
  logic [2:1][10:0]    y;

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (in_valid || (|valid)),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], in_valid};
    end
  end

  assign norm_valid = valid[3];

  assign stage_enable = {valid[2:1], in_valid};

  for (genvar stage = 1; stage <= 3; stage++) begin : g_stage_gate
    lfm_clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (stage_enable[stage]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[stage])
    );
  end

  // black level
  always_ff @(posedge stage_clk[1]) begin
    for (int capture = 0; capture < 4; capture++) begin
      if (in_data[12 * capture +: 12] > black[12 * capture +: 12]) begin
        difference[capture] <= in_data[12 * capture +: 12] - black[12 * capture +: 12];
      end else begin
        difference[capture] <= '0;
      end
    end
    x[1] <= in_x;
    y[1] <= in_y;
  end

  // exposure ratio, two partial products, low product seen from bit 8
  always_ff @(posedge stage_clk[2]) begin
    for (int capture = 0; capture < 4; capture++) begin
      product_low[capture]  <= 12'((20'(difference[capture]) * 20'(ratio[16 * capture +: 8])) >> 8);
      product_high[capture] <= 20'(difference[capture]) * 20'(ratio[16 * capture + 8 +: 8]);
    end
    x[2] <= x[1];
    y[2] <= y[1];
  end

  // the product is below 2^28, so the value never saturates
  always_ff @(posedge stage_clk[3]) begin
    for (int capture = 0; capture < 4; capture++) begin
      norm_value[20 * capture +: 20] <= 20'(product_low[capture]) + product_high[capture];
    end
    norm_x <= x[2];
    norm_y <= y[2];
  end

endmodule
