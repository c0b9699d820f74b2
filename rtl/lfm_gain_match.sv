module lfm_gain_match #(
  parameter  int WINDOW_WIDTH = 5,
  localparam int HALF         = (WINDOW_WIDTH - 1) / 2,
  localparam int NEIGHBORS    = 3 * (2 * (HALF / 2) + 1) - 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    win_valid,
  input  logic                    win_line_start,
  input  logic [20:0]             win_centre,
  input  logic [NEIGHBORS*20-1:0] win_neighbor_value,
  input  logic [NEIGHBORS-1:0]    win_neighbor_flag,

  input  logic [15:0]             gain_min,
  input  logic [15:0]             gain_max,
  input  logic [2:0]              smooth_shift,

  output logic                    gain_valid,
  output logic [19:0]             gain_value
);

  localparam int GROUPS = (NEIGHBORS + 3) / 4;
  localparam int SLOTS  = 4 * GROUPS;

  localparam logic [15:0] SEED [32] = '{
    16'hfc10, 16'hf48a, 16'hed73, 16'he6c3, 16'he070, 16'hda74, 16'hd4c7, 16'hcf64,
    16'hca46, 16'hc566, 16'hc0c1, 16'hbc52, 16'hb817, 16'hb40b, 16'hb02c, 16'hac77,
    16'ha8e8, 16'ha57f, 16'ha238, 16'h9f11, 16'h9c0a, 16'h991f, 16'h9650, 16'h939b,
    16'h90fe, 16'h8e78, 16'h8c09, 16'h89ae, 16'h8768, 16'h8534, 16'h8312, 16'h8102
  };

  // entry 0 is never addressed, the count is at least 1
  localparam logic [18:0] RECIPROCAL [16] = '{
    19'd0,     19'd262144, 19'd131072, 19'd87381, 19'd65536, 19'd52429, 19'd43691, 19'd37449,
    19'd32768, 19'd29127,  19'd26214,  19'd23831, 19'd21845, 19'd20165, 19'd18725, 19'd17476
  };

  logic                           centre_flagged;
  logic                           unity_load;
  logic                           line_open;
  logic                           line_first;
  logic [11:1]                    valid;
  logic                           recurrence_busy;
  logic                           unit_clk;
  logic [11:1]                    stage_enable;
  logic [11:1]                    stage_clk;

  logic                           s1_first;
  logic [19:0]                    s1_value;
  logic [NEIGHBORS*20-1:0]        s1_neighbor_value;
  logic [NEIGHBORS-1:0]           s1_neighbor_flag;

  logic [NEIGHBORS-1:0]           neighbor_mask;
  logic [SLOTS-1:0]               mask;
  logic [SLOTS*20-1:0]            slot_value;
  logic [GROUPS-1:0][21:0]        group_sum;
  logic [3:0]                     count;
  logic [4:0]                     leading_one;
  logic [14:0]                    mantissa;

  logic [GROUPS-1:0][21:0]        s2_group_sum;
  logic                           s2_first;
  logic [3:0]                     s2_count;
  logic [14:0]                    s2_mantissa;
  logic [4:0]                     s2_shift;
  logic [19:0]                    s2_value;

  logic [23:0]                    total;
  logic                           s3_first;
  logic [23:0]                    s3_total;
  logic [18:0]                    s3_reciprocal;
  logic [15:0]                    s3_seed;
  logic [14:0]                    s3_mantissa;
  logic [4:0]                     s3_shift;
  logic [19:0]                    s3_value;

  logic                           s4_first;
  logic [23:0]                    s4_reference_low;
  logic [28:0]                    s4_reference_high;
  logic [23:0]                    s4_product_low;
  logic [23:0]                    s4_product_high;
  logic [15:0]                    s4_seed;
  logic [4:0]                     s4_shift;
  logic [19:0]                    s4_value;

  logic                           s5_first;
  logic                           s5_reference_carry;
  logic [15:0]                    s5_reference_low;
  logic [20:0]                    s5_reference_high;
  logic [31:0]                    s5_error;
  logic [15:0]                    s5_seed;
  logic [4:0]                     s5_shift;
  logic [19:0]                    s5_value;

  logic                           s6_first;
  logic [20:0]                    s6_reference;
  logic [26:0]                    s6_term0;
  logic [26:0]                    s6_term1;
  logic [25:0]                    s6_term2;
  logic [15:0]                    s6_seed;
  logic [4:0]                     s6_shift;
  logic [19:0]                    s6_value;

  logic                           s7_first;
  logic [19:0]                    s7_reference;
  logic [1:0]                     s7_carry;
  logic [4:0]                     s7_term0;
  logic [15:0]                    s7_term1;
  logic [25:0]                    s7_term2;
  logic [4:0]                     s7_shift;
  logic [19:0]                    s7_value;

  logic                           s8_first;
  logic [19:0]                    s8_reference;
  logic [15:0]                    s8_reciprocal;
  logic [4:0]                     s8_shift;
  logic [19:0]                    s8_value;

  logic                           s9_first;
  logic [23:0]                    s9_product_low;
  logic [27:0]                    s9_product_high;
  logic [4:0]                     s9_shift;
  logic [19:0]                    s9_value;

  logic                           s10_first;
  logic [31:0]                    s10_product;
  logic [4:0]                     s10_shift;
  logic [19:0]                    s10_value;

  logic [31:0]                    quotient;

  logic                           s11_first;
  logic [15:0]                    s11_quotient;
  logic                           s11_overflow;
  logic [19:0]                    s11_value;

  logic                           clamp_high;
  logic                           clamp_low;
  logic [15:0]                    gain_new;

  // unit and stage gates
  assign centre_flagged = win_valid && win_centre[20];
  assign unity_load     = win_valid && win_line_start;

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (centre_flagged || unity_load || (|valid) || recurrence_busy),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:1], centre_flagged};
    end
  end

  assign stage_enable = {valid[10:1], centre_flagged};

  // line start mark
  // The unity load travels with the first flagged pixel of the line, so that it reaches the
  // recurrence after every flagged pixel of the row before, however close the rows are.
  assign line_first = centre_flagged && (unity_load || line_open);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
    end else if (centre_flagged) begin
      line_open <= 1'b0;
    end else if (unity_load) begin
      line_open <= 1'b1;
    end
  end

  for (genvar stage = 1; stage <= 11; stage++) begin : g_stage_gate
    lfm_clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (stage_enable[stage]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[stage])
    );
  end

  // stage 1: input register
  always_ff @(posedge stage_clk[1]) begin
    s1_first          <= line_first;
    s1_value          <= win_centre[19:0];
    s1_neighbor_value <= win_neighbor_value;
    s1_neighbor_flag  <= win_neighbor_flag;
  end

  // stage 2: neighbor mask, group sums, leading one
  assign neighbor_mask = (&s1_neighbor_flag) ? '1 : ~s1_neighbor_flag;
  assign mask          = SLOTS'(neighbor_mask);
  assign slot_value    = (SLOTS * 20)'(s1_neighbor_value);

  always_comb begin
    count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      count = count + 4'(mask[slot]);
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_sum[group] = '0;
      for (int member = 0; member < 4; member++) begin
        group_sum[group] = group_sum[group] + (22'(slot_value[20 * (4 * group + member) +: 20]) & {22{mask[4 * group + member]}});
      end
    end
  end

  always_comb begin
    leading_one = '0;
    for (int position = 0; position < 20; position++) begin
      if (s1_value[position]) begin
        leading_one = 5'(position);
      end
    end
  end

  assign mantissa = 15'((s1_value << (5'd19 - leading_one)) >> 4);

  always_ff @(posedge stage_clk[2]) begin
    s2_first     <= s1_first;
    s2_group_sum <= group_sum;
    s2_count     <= count;
    s2_mantissa  <= mantissa;
    s2_shift     <= leading_one;
    s2_value     <= s1_value;
  end

  // stage 3: total, table lookups
  always_comb begin
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + 24'(s2_group_sum[group]);
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    s3_first      <= s2_first;
    s3_total      <= total;
    s3_reciprocal <= RECIPROCAL[s2_count];
    s3_seed       <= SEED[s2_mantissa[14:10]];
    s3_mantissa   <= s2_mantissa;
    s3_shift      <= s2_shift;
    s3_value      <= s2_value;
  end

  // stage 4: partial products of total * reciprocal and mantissa * seed
  always_ff @(posedge stage_clk[4]) begin
    s4_first          <= s3_first;
    s4_reference_low  <= 24'((34'(s3_total) * 34'(s3_reciprocal[9:0])) >> 10);
    s4_reference_high <= 29'(s3_total) * 29'(s3_reciprocal[18:10]);
    s4_product_low    <= 24'({1'b1, s3_mantissa}) * 24'(s3_seed[7:0]);
    s4_product_high   <= 24'({1'b1, s3_mantissa}) * 24'(s3_seed[15:8]);
    s4_seed           <= s3_seed;
    s4_shift          <= s3_shift;
    s4_value          <= s3_value;
  end

  // stage 5: carry below bit 18, newton error
  // the error is kept as its ones' complement, the missing seed term is added in stage 7
  always_ff @(posedge stage_clk[5]) begin
    s5_first           <= s4_first;
    s5_reference_carry <= 1'((9'(s4_reference_low[7:0]) + 9'(s4_reference_high[7:0])) >> 8);
    s5_reference_low   <= s4_reference_low[23:8];
    s5_reference_high  <= s4_reference_high[28:8];
    s5_error           <= ~{24'(s4_product_low[23:8]) + s4_product_high, s4_product_low[7:0]};
    s5_seed            <= s4_seed;
    s5_shift           <= s4_shift;
    s5_value           <= s4_value;
  end

  // stage 6: reference sum, partial products of seed * error
  always_ff @(posedge stage_clk[6]) begin
    s6_first     <= s5_first;
    s6_reference <= 21'(s5_reference_low) + s5_reference_high + 21'(s5_reference_carry);
    s6_term0     <= 27'(s5_seed) * 27'(s5_error[10:0]);
    s6_term1     <= 27'(s5_seed) * 27'(s5_error[21:11]);
    s6_term2     <= 26'(s5_seed) * 26'(s5_error[31:22]);
    s6_seed      <= s5_seed;
    s6_shift     <= s5_shift;
    s6_value     <= s5_value;
  end

  // stage 7: reference saturation, low part of the newton product
  always_ff @(posedge stage_clk[7]) begin
    s7_first <= s6_first;
    if (s6_reference[20]) begin
      s7_reference <= '1;
    end else begin
      s7_reference <= s6_reference[19:0];
    end
    s7_carry <= 2'((24'(s6_term0[21:0]) + 24'({s6_term1[10:0], 11'd0}) + 24'(s6_seed)) >> 22);
    s7_term0 <= s6_term0[26:22];
    s7_term1 <= s6_term1[26:11];
    s7_term2 <= s6_term2;
    s7_shift <= s6_shift;
    s7_value <= s6_value;
  end

  // stage 8: reciprocal of the mantissa, bits 46:31 of the newton product
  always_ff @(posedge stage_clk[8]) begin
    s8_first      <= s7_first;
    s8_reference  <= s7_reference;
    s8_reciprocal <= 16'((26'(s7_term0) + 26'(s7_term1) + s7_term2 + 26'(s7_carry)) >> 9);
    s8_shift      <= s7_shift;
    s8_value      <= s7_value;
  end

  // stage 9: partial products of reference * reciprocal, bits 3:0 dropped
  always_ff @(posedge stage_clk[9]) begin
    s9_first        <= s8_first;
    s9_product_low  <= 24'((28'(s8_reference) * 28'(s8_reciprocal[7:0])) >> 4);
    s9_product_high <= 28'(s8_reference) * 28'(s8_reciprocal[15:8]);
    s9_shift        <= s8_shift;
    s9_value        <= s8_value;
  end

  // stage 10: product sum
  always_ff @(posedge stage_clk[10]) begin
    s10_first   <= s9_first;
    s10_product <= {28'(s9_product_low[23:4]) + s9_product_high, s9_product_low[3:0]};
    s10_shift   <= s9_shift;
    s10_value   <= s9_value;
  end

  // stage 11: denormalize
  assign quotient = s10_product >> s10_shift;

  always_ff @(posedge stage_clk[11]) begin
    s11_first    <= s10_first;
    s11_quotient <= quotient[15:0];
    s11_overflow <= |quotient[31:16];
    s11_value    <= s10_value;
  end

  // clamp, the lower limit is tested first and a zero value takes the upper limit
  assign clamp_low  = !s11_overflow && (s11_quotient < gain_min);
  assign clamp_high = s11_overflow || (s11_quotient > gain_max);

  always_comb begin
    if (s11_value == '0) begin
      gain_new = gain_max;
    end else if (clamp_low) begin
      gain_new = gain_min;
    end else if (clamp_high) begin
      gain_new = gain_max;
    end else begin
      gain_new = s11_quotient;
    end
  end

  // stages 12 to 16
  lfm_gain_recurrence u_recurrence (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .step_valid   (valid[11]),
    .step_first   (s11_first),
    .gain_new     (gain_new),
    .value        (s11_value),
    .smooth_shift (smooth_shift),
    .busy         (recurrence_busy),
    .result_valid (gain_valid),
    .result_value (gain_value)
  );

endmodule
