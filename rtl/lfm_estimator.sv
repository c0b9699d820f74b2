module lfm_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         norm_valid,
  input  logic [79:0]  norm_value,
  input  logic [10:0]  norm_x,
  input  logic [10:0]  norm_y,

  input  logic         lfm_enable,
  input  logic [11:0]  smax_factor,
  input  logic [319:0] noise,

  output logic         est_valid,
  output logic [31:0]  est_result,
  output logic [10:0]  est_x,
  output logic [10:0]  est_y
);

  logic                 unit_clk;
  logic [6:1]           valid;
  logic [6:1]           stage_enable;
  logic [6:1]           stage_clk;
  logic                 operand_clk;
  logic                 product_clk;

  logic [5:1][10:0]     x;
  logic [5:1][10:0]     y;

  logic [3:0][19:0]     value;
  logic [5:0]           greater_equal;
  logic [3:0]           select_max;
  logic [3:0]           select_min;
  logic [19:0]          maximum;
  logic [19:0]          minimum;

  logic [19:0]          s1_mean;
  logic [19:0]          s1_max;
  logic [19:0]          s1_min;

  logic [3:0]           segment;
  logic [19:0]          noise_low;
  logic [19:0]          noise_high;

  logic [19:0]          s2_spread;
  logic [19:0]          s2_noise;
  logic signed [20:0]   s2_difference;
  logic [7:0]           s2_fraction;
  logic [19:0]          s2_mean;
  logic [19:0]          s2_max;

  logic signed [29:0]   slope_product;
  logic signed [20:0]   s3_slope;
  logic [19:0]          s3_noise;
  logic [19:0]          s3_spread;
  logic [19:0]          s3_mean;
  logic [19:0]          s3_max;

  logic [19:0]          excess;
  logic [20:0]          shortfall;
  logic                 flag;
  logic [13:0]          distance;

  logic                 s4_flag;
  logic [10:0]          s4_margin;
  logic [19:0]          s4_mean;
  logic [19:0]          smax_operand;

  logic                 s5_flag;
  logic [10:0]          s5_margin;
  logic [19:0]          s5_mean;
  logic [19:0]          smax_low;
  logic [25:0]          smax_high;

  logic [23:0]          smax_wide;
  logic [19:0]          smax;

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (norm_valid || (|valid)),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], norm_valid};
    end
  end

  assign est_valid = valid[6];

  assign stage_enable = {valid[5:1], norm_valid};

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage_gate
    lfm_clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (stage_enable[stage]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[stage])
    );
  end

  // stage 1: mean, maximum and minimum
  assign value = norm_value;

  // pairs 01 02 03 12 13 23
  assign greater_equal[0] = value[0] >= value[1];
  assign greater_equal[1] = value[0] >= value[2];
  assign greater_equal[2] = value[0] >= value[3];
  assign greater_equal[3] = value[1] >= value[2];
  assign greater_equal[4] = value[1] >= value[3];
  assign greater_equal[5] = value[2] >= value[3];

  assign select_max[0] = greater_equal[0] && greater_equal[1] && greater_equal[2];
  assign select_max[1] = !greater_equal[0] && greater_equal[3] && greater_equal[4];
  assign select_max[2] = !greater_equal[1] && !greater_equal[3] && greater_equal[5];
  assign select_max[3] = !greater_equal[2] && !greater_equal[4] && !greater_equal[5];

  assign select_min[0] = !greater_equal[0] && !greater_equal[1] && !greater_equal[2];
  assign select_min[1] = greater_equal[0] && !greater_equal[3] && !greater_equal[4];
  assign select_min[2] = greater_equal[1] && greater_equal[3] && !greater_equal[5];
  assign select_min[3] = greater_equal[2] && greater_equal[4] && greater_equal[5];

  always_comb begin
    maximum = '0;
    minimum = '0;
    for (int capture = 0; capture < 4; capture++) begin
      maximum = maximum | (value[capture] & {20{select_max[capture]}});
      minimum = minimum | (value[capture] & {20{select_min[capture]}});
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    s1_mean <= 20'((22'(value[0]) + 22'(value[1]) + 22'(value[2]) + 22'(value[3])) >> 2);
    s1_max  <= maximum;
    s1_min  <= minimum;
    x[1]    <= norm_x;
    y[1]    <= norm_y;
  end

  // stage 2: spread, noise segment
  assign segment = s1_mean[19:16];

  // point 16 repeats point 15
  always_comb begin
    noise_low  = '0;
    noise_high = '0;
    for (int point = 0; point < 16; point++) begin
      noise_low  = noise_low | (noise[20 * point +: 20] & {20{segment == 4'(point)}});
      noise_high = noise_high | (noise[20 * ((point < 15) ? point + 1 : 15) +: 20] & {20{segment == 4'(point)}});
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_spread     <= s1_max - s1_min;
    s2_noise      <= noise_low;
    s2_difference <= $signed(21'(noise_high) - 21'(noise_low));
    s2_fraction   <= s1_mean[15:8];
    s2_mean       <= s1_mean;
    s2_max        <= s1_max;
    x[2]          <= x[1];
    y[2]          <= y[1];
  end

  // stage 3: interpolation slope
  assign slope_product = s2_difference * $signed({1'b0, s2_fraction});

  always_ff @(posedge stage_clk[3]) begin
    s3_slope  <= 21'(slope_product >>> 8);
    s3_noise  <= s2_noise;
    s3_spread <= s2_spread;
    s3_mean   <= s2_mean;
    s3_max    <= s2_max;
    x[3]      <= x[2];
    y[3]      <= y[2];
  end

  // stage 4: threshold, flag, margin
  // threshold and spread are both below 2^20, so 21 bits hold the signed difference
  assign shortfall = 21'(s3_noise) + s3_slope - 21'(s3_spread);
  assign excess    = s3_spread - s3_noise - 20'(s3_slope);
  assign flag      = lfm_enable && shortfall[20];
  assign distance  = 14'((shortfall[20] ? excess : shortfall[19:0]) >> 6);

  always_ff @(posedge stage_clk[4]) begin
    s4_flag <= flag;
    if (|distance[13:11]) begin
      s4_margin <= '1;
    end else begin
      s4_margin <= distance[10:0];
    end
    s4_mean <= s3_mean;
    x[4]    <= x[3];
    y[4]    <= y[3];
  end

  // the scaled-maximum operands load for flagged pixels only
  lfm_clock_gate u_operand_gate (
    .clk       (unit_clk),
    .enable    (valid[3] && flag),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    smax_operand <= s3_max;
  end

  // stage 5: scaled-maximum partial products
  lfm_clock_gate u_product_gate (
    .clk       (unit_clk),
    .enable    (valid[4] && s4_flag),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    smax_low  <= 20'((26'(smax_operand) * 26'(smax_factor[5:0])) >> 6);
    smax_high <= 26'(smax_operand) * 26'(smax_factor[11:6]);
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_flag   <= s4_flag;
    s5_margin <= s4_margin;
    s5_mean   <= s4_mean;
    x[5]      <= x[4];
    y[5]      <= y[4];
  end

  // stage 6: scaled maximum, result
  assign smax_wide = 24'((26'(smax_low) + smax_high) >> 2);
  assign smax      = (|smax_wide[23:20]) ? '1 : smax_wide[19:0];

  always_ff @(posedge stage_clk[6]) begin
    if (s5_flag) begin
      est_result <= {s5_margin, 1'b1, smax};
    end else begin
      est_result <= {s5_margin, 1'b0, s5_mean};
    end
    est_x <= x[5];
    est_y <= y[5];
  end

endmodule
