module lfm_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         norm_valid,
  input  logic [79:0]  norm_value,
  input  logic         norm_first,
  input  logic [10:0]  norm_y,

  input  logic         lfm_enable,
  input  logic [11:0]  smax_factor,
  input  logic [319:0] noise,

  output logic         est_valid,
  output logic [31:0]  est_result,
  output logic [10:0]  est_x,
  output logic [10:0]  est_y
);

  localparam int DEPTH = 5;

  // first marks column zero, top marks row zero
  typedef struct packed {
    logic [19:0] mean;
    logic [19:0] maximum;
    logic        first;
    logic        top;
  } entry_t;

  logic                 reset_open;
  logic                 unit_clk;
  logic [6:1]           valid;
  logic [6:1]           stage_enable;
  logic [6:1]           stage_clk;
  logic [DEPTH-1:0]     entry_clk;
  logic                 operand_clk;
  logic                 product_clk;
  logic                 row_clk;

  logic [2:0]           pointer;
  logic [2:0]           fraction_pointer;
  logic [2:0]           operand_pointer;
  entry_t               entry [DEPTH];
  entry_t               entry_in;
  entry_t               fraction_entry;
  entry_t               result_entry;

  logic [3:0][19:0]     value;
  logic [5:0]           greater_equal;
  logic [3:0]           select_max;
  logic [3:0]           select_min;
  logic [19:0]          maximum;
  logic [19:0]          minimum;
  logic [21:0]          sum;
  logic [19:0]          mean;

  logic [3:0]           s1_segment;
  logic [19:0]          s1_spread;

  logic [19:0]          noise_low;
  logic [19:0]          noise_high;

  logic signed [20:0]   s2_difference;
  logic signed [20:0]   s2_base;
  logic [7:0]           s2_fraction;

  logic signed [29:0]   slope_product;
  logic signed [29:0]   interpolation;
  logic signed [20:0]   shortfall;

  logic                 s3_flag;
  logic signed [20:0]   s3_shortfall;

  logic [13:0]          distance;

  logic                 s4_flag;
  logic [10:0]          s4_margin;
  logic [19:0]          smax_operand;

  logic                 s5_flag;
  logic [10:0]          s5_margin;
  logic [19:0]          smax_low;
  logic [25:0]          smax_high;

  logic [23:0]          smax_wide;
  logic [19:0]          smax;

  // The gate opens through reset_open while the reset lasts, because a simulation that starts
  // with the reset low applies the asynchronous reset only at a clock edge.
  always_ff @(posedge clk) begin
    reset_open <= !rst_n;
  end

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (norm_valid || (valid != '0) || reset_open),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // The pointer steps on every unit clock, and the unit clock runs while any pixel is in flight,
  // so an entry written at stage 1 is read k clocks later at pointer - k.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid   <= '0;
      pointer <= 3'd0;
    end else begin
      valid   <= {valid[5:1], norm_valid};
      pointer <= (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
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

  // stage 1: mean, maximum, minimum and spread
  assign value = norm_value;
  assign sum   = 22'(value[0]) + 22'(value[1]) + 22'(value[2]) + 22'(value[3]);
  assign mean  = 20'(sum >> 2);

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
    s1_segment <= mean[19:16];
    s1_spread  <= maximum - minimum;
  end

  // Mean, maximum and the row marks are written once into a circular delay. The fraction of the
  // mean, the scaled-maximum operand and the result read them back from there instead of
  // carrying them through the stages.
  assign entry_in = '{mean: mean, maximum: maximum, first: norm_first, top: norm_y == '0};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    lfm_clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (norm_valid && (pointer == 3'(slot))),
      .test_mode (test_mode),
      .gated_clk (entry_clk[slot])
    );

    entry_t stored;

    always_ff @(posedge entry_clk[slot]) begin
      stored <= entry_in;
    end

    assign entry[slot] = stored;
  end

  assign fraction_pointer = (pointer >= 3'd1) ? pointer - 3'd1 : pointer + 3'd4;
  assign operand_pointer  = (pointer >= 3'd3) ? pointer - 3'd3 : pointer + 3'd2;
  assign fraction_entry   = entry[fraction_pointer];
  assign result_entry     = entry[pointer];

  // stage 2: noise segment, slope and threshold base
  // point 16 repeats point 15
  always_comb begin
    noise_low  = '0;
    noise_high = '0;
    for (int point = 0; point < 16; point++) begin
      noise_low  = noise_low | (noise[20 * point +: 20] & {20{s1_segment == 4'(point)}});
      noise_high = noise_high | (noise[20 * ((point < 15) ? point + 1 : 15) +: 20] & {20{s1_segment == 4'(point)}});
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_difference <= $signed(21'(noise_high) - 21'(noise_low));
    s2_base       <= $signed(21'(noise_low) - 21'(s1_spread));
    s2_fraction   <= fraction_entry.mean[15:8];
  end

  // stage 3: interpolation and flag
  // base * 256 is a multiple of 256, so adding it before the shift keeps the truncation of the
  // product. Threshold and spread are both below 2^20, and 21 bits hold their signed difference.
  assign slope_product = s2_difference * $signed({1'b0, s2_fraction});
  assign interpolation = slope_product + $signed({s2_base, 8'd0});
  assign shortfall     = 21'(interpolation >>> 8);

  always_ff @(posedge stage_clk[3]) begin
    s3_flag      <= lfm_enable && shortfall[20];
    s3_shortfall <= shortfall;
  end

  // stage 4: margin, scaled-maximum operand for flagged pixels only
  // the magnitude of a negative shortfall is its complement plus one, and the one carries into
  // bit 6 only when the low six bits are zero
  assign distance = s3_shortfall[20] ? ~s3_shortfall[19:6] + {13'd0, s3_shortfall[5:0] == 6'd0} : s3_shortfall[19:6];

  always_ff @(posedge stage_clk[4]) begin
    s4_flag <= s3_flag;
    if (|distance[13:11]) begin
      s4_margin <= '1;
    end else begin
      s4_margin <= distance[10:0];
    end
  end

  lfm_clock_gate u_operand_gate (
    .clk       (unit_clk),
    .enable    (valid[3] && s3_flag),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    smax_operand <= entry[operand_pointer].maximum;
  end

  // stage 5: scaled-maximum partial products
  always_ff @(posedge stage_clk[5]) begin
    s5_flag   <= s4_flag;
    s5_margin <= s4_margin;
  end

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

  // stage 6: scaled maximum, result and position
  assign smax_wide = 24'((26'(smax_low) + smax_high) >> 2);
  assign smax      = (|smax_wide[23:20]) ? '1 : smax_wide[19:0];

  always_ff @(posedge stage_clk[6]) begin
    if (s5_flag) begin
      est_result <= {s5_margin, 1'b1, smax};
    end else begin
      est_result <= {s5_margin, 1'b0, result_entry.mean};
    end
  end

  // The column of an accepted pixel is zero or one more than that of the pixel before, and the
  // row is zero at a frame start or one more than the row before, so both are counted here.
  always_ff @(posedge stage_clk[6]) begin
    if (result_entry.first) begin
      est_x <= '0;
    end else begin
      est_x <= est_x + 11'd1;
    end
  end

  lfm_clock_gate u_row_gate (
    .clk       (unit_clk),
    .enable    (valid[5] && result_entry.first),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (result_entry.top) begin
      est_y <= '0;
    end else begin
      est_y <= est_y + 11'd1;
    end
  end

endmodule
