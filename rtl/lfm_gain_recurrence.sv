module lfm_gain_recurrence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        step_valid,
  input  logic        step_first,
  input  logic [15:0] gain_new,
  input  logic [19:0] value,
  input  logic [2:0]  smooth_shift,

  output logic        busy,
  output logic        result_valid,
  output logic [19:0] result_value
);

  logic [5:1]  valid;
  logic        input_clk;
  logic        gain_clk;
  logic        product_clk;
  logic        sum_clk;
  logic        result_clk;

  logic        input_first;
  logic [15:0] input_high;
  logic [6:0]  input_low;
  logic [6:0]  low_mask;
  logic [19:0] input_value;
  logic [15:0] gain;
  logic [19:0] aligned_value;
  logic [19:0] product_low;
  logic [27:0] product_high;
  logic [23:0] rounded;

  logic [15:0] gain_base;
  logic [15:0] gain_high;
  logic        borrow;
  logic [15:0] partial_sum;
  logic [14:0] partial_carry;

  // stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], step_valid};
    end
  end

  assign busy = |valid;
  assign result_valid = valid[5];

  lfm_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (step_valid),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  lfm_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (valid[1]),
    .test_mode (test_mode),
    .gated_clk (gain_clk)
  );

  lfm_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (valid[2]),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  lfm_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (valid[3]),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  lfm_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (valid[4]),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  // input register, new gain split at the smoothing shift
  assign low_mask = 7'((8'd1 << smooth_shift) - 8'd1);

  always_ff @(posedge input_clk) begin
    input_first <= step_first;
    input_high  <= gain_new >> smooth_shift;
    input_low   <= gain_new[6:0] & low_mask;
    input_value <= value;
  end

  // gain loop, closes in one clock
  // The step g + ((new - g) >>> s) is built as g - (g >> s) + (new >> s) - borrow, where borrow
  // is set when the low s bits of g exceed those of new. This leaves one carry chain in the loop.
  // The first flagged pixel of a line steps from unity in place of g.
  assign gain_base     = input_first ? 16'd4096 : gain;
  assign gain_high     = gain_base >> smooth_shift;
  assign borrow        = (gain_base[6:0] & low_mask) > input_low;
  assign partial_sum   = gain_base ^ ~gain_high ^ input_high;
  assign partial_carry = (gain_base[14:0] & ~gain_high[14:0]) | (gain_base[14:0] & input_high[14:0]) | (~gain_high[14:0] & input_high[14:0]);

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 16'd4096;
    end else begin
      gain <= partial_sum + {partial_carry, !borrow};
    end
  end

  always_ff @(posedge gain_clk) begin
    aligned_value <= input_value;
  end

  // value times updated gain
  always_ff @(posedge product_clk) begin
    product_low  <= 20'((28'(aligned_value) * 28'(gain[7:0])) >> 8);
    product_high <= 28'(aligned_value) * 28'(gain[15:8]);
  end

  // round at bit 11, seen from bit 8
  always_ff @(posedge sum_clk) begin
    rounded <= 24'((28'(product_low) + product_high + 28'd8) >> 4);
  end

  always_ff @(posedge result_clk) begin
    if (|rounded[23:20]) begin
      result_value <= '1;
    end else begin
      result_value <= rounded[19:0];
    end
  end

endmodule
