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
  output logic        norm_first,
  output logic [10:0] norm_y
);

  // black-level difference of the four sub-captures and the row-start mark
  typedef struct packed {
    logic             first;
    logic [3:0][11:0] difference;
  } entry_t;

  logic             reset_open;
  logic             unit_clk;
  logic             low_clk;
  logic             value_clk;
  logic             row_clk;
  logic [3:1]       valid;
  logic [3:0]       side;
  logic [3:0]       early_side;

  logic             first;
  entry_t           write_entry;
  logic [3:0][11:0] early_difference;
  entry_t           read_entry;
  entry_t           entry [2];
  logic [3:0][11:0] product_low;
  logic [10:0]      start_row [2];

  // The gate opens through reset_open while the reset lasts, because a simulation that starts
  // with the reset low applies the asynchronous reset only at a clock edge.
  always_ff @(posedge clk) begin
    reset_open <= !rst_n;
  end

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (in_valid || (|valid) || reset_open),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid      <= '0;
      side       <= '0;
      early_side <= '1;
    end else begin
      valid      <= {valid[2:1], in_valid};
      side       <= ~side;
      early_side <= ~early_side;
    end
  end

  assign norm_valid = valid[3];

  // black level
  assign first = in_x == '0;

  always_comb begin
    write_entry.first = first;
    for (int capture = 0; capture < 4; capture++) begin
      if (in_data[12 * capture +: 12] > black[12 * capture +: 12]) begin
        write_entry.difference[capture] = in_data[12 * capture +: 12] - black[12 * capture +: 12];
      end else begin
        write_entry.difference[capture] = '0;
      end
    end
  end

  // Stages 1 and 2 share two entries written in turn, so each difference is stored once. The side
  // flips every open clock, and the unit gate stays open while a pixel is in flight, so a pixel
  // stays in its entry for the two clocks after its write, and the side points to it in the second.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic        start_clk;
    entry_t      data;
    logic [10:0] y;

    assign load = in_valid && (side[0] == 1'(i));

    lfm_clock_gate u_entry_gate (
      .clk       (unit_clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    lfm_clock_gate u_start_gate (
      .clk       (unit_clk),
      .enable    (load && first),
      .test_mode (test_mode),
      .gated_clk (start_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_entry;
    end

    always_ff @(posedge start_clk) begin
      y <= in_y;
    end

    assign entry[i]     = data;
    assign start_row[i] = y;
  end

  // The read selects are held once per sub-capture and stage, always opposite, because together
  // their loads would need a deep buffer tree ahead of the multipliers.
  always_comb begin
    read_entry.first = entry[side[0]].first;
    for (int capture = 0; capture < 4; capture++) begin
      early_difference[capture]      = entry[early_side[capture]].difference[capture];
      read_entry.difference[capture] = entry[side[capture]].difference[capture];
    end
  end

  // exposure ratio, low byte in stage 2 seen from bit 8, high byte and sum in stage 3
  lfm_clock_gate u_low_gate (
    .clk       (unit_clk),
    .enable    (valid[1]),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    for (int capture = 0; capture < 4; capture++) begin
      product_low[capture] <= 12'((20'(early_difference[capture]) * 20'(ratio[16 * capture +: 8])) >> 8);
    end
  end

  // the product is below 2^28, so the value never saturates
  lfm_clock_gate u_value_gate (
    .clk       (unit_clk),
    .enable    (valid[2]),
    .test_mode (test_mode),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    for (int capture = 0; capture < 4; capture++) begin
      norm_value[20 * capture +: 20] <= 20'(read_entry.difference[capture]) * 20'(ratio[16 * capture + 8 +: 8])
                                        + 20'(product_low[capture]);
    end
  end

  // the estimator counts the column from the column-zero mark, the row changes only with column zero
  always_ff @(posedge value_clk) begin
    norm_first <= read_entry.first;
  end

  lfm_clock_gate u_row_gate (
    .clk       (unit_clk),
    .enable    (valid[2] && read_entry.first),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    norm_y <= start_row[side[0]];
  end

  // the position counts of the estimator rely on the input order
  logic [10:0] column_q;
  logic [10:0] row_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      column_q <= in_x;
      row_q    <= in_y;
    end
  end

  column_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    (in_valid && !first) |-> (in_x == column_q + 11'd1));

  row_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    (in_valid && first && (in_y != '0)) |-> (in_y == row_q + 11'd1));

endmodule
