module lfm_window #(
  parameter  int WINDOW_WIDTH = 5,
  localparam int HALF         = (WINDOW_WIDTH - 1) / 2,
  localparam int REACH        = 2 * (HALF / 2),
  localparam int TAPS         = REACH + 1,
  localparam int NEIGHBORS    = 3 * TAPS - 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic [10:0]             frame_width,

  input  logic                    row_run,
  input  logic [11:0]             row_phase,
  input  logic [1:0]              row_line,
  input  logic                    row_upper,
  input  logic                    row_lower,
  input  logic [1:0]              upper_source,
  input  logic [1:0]              lower_source,

  input  logic                    neighbor_write,
  input  logic [127:0]            line_stream,
  input  logic [20:0]             lower_result,

  output logic [31:0]             win_centre,
  output logic [NEIGHBORS*20-1:0] win_neighbor_value,
  output logic [NEIGHBORS-1:0]    win_neighbor_flag
);

  localparam logic [1:0] SOURCE_UPPER  = 2'd0;
  localparam logic [1:0] SOURCE_CENTRE = 2'd1;

  localparam int DELAY = 5;
  localparam int MID   = REACH / 2;

  localparam logic [11:0] OUTPUT_LEAD = 12'(HALF + 10);
  localparam logic [6:0]  SLOT_BASE   = 7'(2 * WINDOW_WIDTH - HALF);
  localparam logic [6:0]  RING        = 7'(WINDOW_WIDTH);
  localparam logic [6:0]  RING_TWICE  = 7'(2 * WINDOW_WIDTH);

  logic                    unit_clk;

  logic                    centre_write;
  logic                    column_write;
  logic [2:0]              delay_pointer;
  logic [3:0]              slot_pointer;

  logic [31:0]             delay_entry  [DELAY];
  logic [31:0]             centre_ring  [WINDOW_WIDTH];
  logic [20:0]             upper_ring   [WINDOW_WIDTH];
  logic [20:0]             lower_ring   [WINDOW_WIDTH];
  logic [WINDOW_WIDTH-1:0] tap_select   [TAPS];

  logic [DELAY-1:0]        delay_clk;
  logic [WINDOW_WIDTH-1:0] centre_clk;
  logic [WINDOW_WIDTH-1:0] upper_clk;
  logic [WINDOW_WIDTH-1:0] lower_clk;

  logic [1:0]              centre_line;
  logic [31:0]             centre_stream;
  logic [20:0]             upper_stream;
  logic [31:0]             delay_out;
  logic [11:0]             width;
  logic [11:0]             left_gap;
  logic [11:0]             right_gap;
  logic                    left_near;
  logic                    right_near;
  logic [6:0]              tap_offset   [TAPS];
  logic [6:0]              tap_slot     [TAPS];

  logic [WINDOW_WIDTH-1:0] centre_next;
  logic [WINDOW_WIDTH-1:0] centre_select;
  logic [WINDOW_WIDTH-1:0] centre_flags;
  logic                    flag_next;
  logic                    select_clk;
  logic [20:0]             centre_tap   [TAPS];
  logic [20:0]             upper_tap    [TAPS];
  logic [20:0]             lower_tap    [TAPS];
  logic [20:0]             above        [TAPS];
  logic [20:0]             below        [TAPS];

  // The gate also opens during reset, because a simulation that starts with the reset low
  // applies the asynchronous reset only at a clock edge.
  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (row_run || !rst_n),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // column strobes, one clock ahead
  // the pointers run freely while a row is in flight, because only their distance to the column matters
  assign width = {1'b0, frame_width};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_write  <= 1'b0;
      column_write  <= 1'b0;
      delay_pointer <= 3'd0;
      slot_pointer  <= 4'd0;
    end else begin
      centre_write  <= row_run && (row_phase >= 12'd4) && (row_phase <= width + 12'd3);
      column_write  <= row_run && (row_phase >= 12'd9) && (row_phase <= width + 12'd8);
      delay_pointer <= (delay_pointer == 3'(DELAY - 1)) ? 3'd0 : delay_pointer + 3'd1;
      slot_pointer  <= (slot_pointer == 4'(WINDOW_WIDTH - 1)) ? 4'd0 : slot_pointer + 4'd1;
    end
  end

  // line selection
  assign centre_line   = row_line + 2'd2;
  assign centre_stream = line_stream[32*centre_line +: 32];
  assign upper_stream  = line_stream[32*row_line +: 21];

  // centre row delay
  // the centre row is read early so that its flags can select the neighbor reads, and waits here
  // five clocks for its window column
  generate
    for (genvar i = 0; i < DELAY; i++) begin : g_delay
      lfm_clock_gate u_gate (
        .clk       (unit_clk),
        .enable    (centre_write && (delay_pointer == 3'(i))),
        .test_mode (test_mode),
        .gated_clk (delay_clk[i])
      );

      logic [31:0] entry;

      always_ff @(posedge delay_clk[i]) begin
        entry <= centre_stream;
      end

      assign delay_entry[i] = entry;
    end
  endgenerate

  assign delay_out = delay_entry[delay_pointer];

  // column registers, one slot written a clock
  generate
    for (genvar i = 0; i < WINDOW_WIDTH; i++) begin : g_slot
      lfm_clock_gate u_centre_gate (
        .clk       (unit_clk),
        .enable    (column_write && (slot_pointer == 4'(i))),
        .test_mode (test_mode),
        .gated_clk (centre_clk[i])
      );

      lfm_clock_gate u_upper_gate (
        .clk       (unit_clk),
        .enable    (column_write && neighbor_write && row_upper && (slot_pointer == 4'(i))),
        .test_mode (test_mode),
        .gated_clk (upper_clk[i])
      );

      lfm_clock_gate u_lower_gate (
        .clk       (unit_clk),
        .enable    (column_write && neighbor_write && row_lower && (slot_pointer == 4'(i))),
        .test_mode (test_mode),
        .gated_clk (lower_clk[i])
      );

      logic [31:0] centre_value;
      logic [20:0] upper_value;
      logic [20:0] lower_value;

      always_ff @(posedge centre_clk[i]) begin
        centre_value <= delay_out;
      end

      always_ff @(posedge upper_clk[i]) begin
        upper_value <= upper_stream;
      end

      always_ff @(posedge lower_clk[i]) begin
        lower_value <= lower_result;
      end

      assign centre_ring[i]  = centre_value;
      assign centre_flags[i] = centre_value[20];
      assign upper_ring[i]  = upper_value;
      assign lower_ring[i]  = lower_value;
    end
  endgenerate

  // tap slots for the next centre, mirrored at the left and right edges
  assign left_gap   = row_phase - OUTPUT_LEAD;
  assign right_gap  = width + OUTPUT_LEAD - 12'd1 - row_phase;
  assign left_near  = left_gap[11:2] == 10'd0;
  assign right_near = right_gap[11:2] == 10'd0;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_offset[k] = 7'(2 * k - REACH);
      if ((2 * k < REACH) && left_near && ({5'd0, left_gap[1:0]} < 7'(REACH - 2 * k))) begin
        tap_offset[k] = -{4'd0, left_gap[1:0], 1'b0} - 7'(2 * k - REACH);
      end else if ((2 * k > REACH) && right_near && ({5'd0, right_gap[1:0]} < 7'(2 * k - REACH))) begin
        tap_offset[k] = {4'd0, right_gap[1:0], 1'b0} - 7'(2 * k - REACH);
      end
      tap_slot[k] = {3'd0, slot_pointer} + SLOT_BASE + tap_offset[k];
      if (tap_slot[k] >= RING_TWICE) begin
        tap_slot[k] = tap_slot[k] - RING_TWICE;
      end
      if (tap_slot[k] >= RING) begin
        tap_slot[k] = tap_slot[k] - RING;
      end
    end
  end

  // the centre tap follows every pixel, the neighbor taps move only for a flagged centre
  always_comb begin
    for (int i = 0; i < WINDOW_WIDTH; i++) begin
      centre_next[i] = tap_slot[MID] == 7'(i);
    end
  end

  assign flag_next = (centre_next & centre_flags) != '0;

  always_ff @(posedge unit_clk) begin
    centre_select <= centre_next;
  end

  lfm_clock_gate u_select_gate (
    .clk       (unit_clk),
    .enable    (flag_next),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      for (int i = 0; i < WINDOW_WIDTH; i++) begin
        tap_select[k][i] <= tap_slot[k] == 7'(i);
      end
    end
  end

  // tap read
  always_comb begin
    win_centre = 32'd0;
    for (int i = 0; i < WINDOW_WIDTH; i++) begin
      win_centre = win_centre | ({32{centre_select[i]}} & centre_ring[i]);
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      centre_tap[k] = 21'd0;
      upper_tap[k]  = 21'd0;
      lower_tap[k]  = 21'd0;
      for (int i = 0; i < WINDOW_WIDTH; i++) begin
        centre_tap[k] = centre_tap[k] | ({21{tap_select[k][i]}} & centre_ring[i][20:0]);
        upper_tap[k]  = upper_tap[k] | ({21{tap_select[k][i]}} & upper_ring[i]);
        lower_tap[k]  = lower_tap[k] | ({21{tap_select[k][i]}} & lower_ring[i]);
      end
    end
  end

  // row mirroring at the top and bottom of the frame
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      if (upper_source == SOURCE_UPPER) begin
        above[k] = upper_tap[k];
      end else if (upper_source == SOURCE_CENTRE) begin
        above[k] = centre_tap[k];
      end else begin
        above[k] = lower_tap[k];
      end
      if (lower_source == SOURCE_UPPER) begin
        below[k] = upper_tap[k];
      end else if (lower_source == SOURCE_CENTRE) begin
        below[k] = centre_tap[k];
      end else begin
        below[k] = lower_tap[k];
      end
    end
  end

  // neighbor order: row above, centre row without the centre, row below
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      win_neighbor_value[20*k +: 20]                 = above[k][19:0];
      win_neighbor_flag[k]                           = above[k][20];
      win_neighbor_value[20*(2*TAPS-1+k) +: 20]      = below[k][19:0];
      win_neighbor_flag[2*TAPS-1+k]                  = below[k][20];
    end
    for (int k = 0; k < TAPS - 1; k++) begin
      win_neighbor_value[20*(TAPS+k) +: 20] = centre_tap[(k < MID) ? k : k + 1][19:0];
      win_neighbor_flag[TAPS+k]             = centre_tap[(k < MID) ? k : k + 1][20];
    end
  end

endmodule
