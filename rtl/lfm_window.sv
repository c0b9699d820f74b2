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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]            line_stream,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [20:0]             lower_result,

  output logic [31:0]             win_centre,
  output logic [20:0]             win_match_centre,
  output logic [NEIGHBORS*20-1:0] win_neighbor_value,
  output logic [NEIGHBORS-1:0]    win_neighbor_flag
);

  localparam logic [1:0] SOURCE_UPPER  = 2'd0;
  localparam logic [1:0] SOURCE_CENTRE = 2'd1;

  localparam int MID = REACH / 2;

  // The centre row is read five clocks ahead of its window column, so that its flags can select
  // the neighbor reads. One ring holds both that lead and the centre row's window columns.
  localparam int LEAD    = 5;
  localparam int SLOTS   = HALF + REACH + 1;
  localparam int ENTRIES = SLOTS + LEAD;

  localparam int CENTRE_BITS = (ENTRIES > 8) ? 4 : 3;
  localparam int SLOT_BITS   = (SLOTS > 8) ? 4 : (SLOTS > 4) ? 3 : (SLOTS > 2) ? 2 : 1;

  localparam logic [11:0]            OUTPUT_LEAD = 12'(HALF + 10);
  localparam logic [CENTRE_BITS-1:0] CENTRE_LAST = CENTRE_BITS'(ENTRIES - 1);
  localparam logic [SLOT_BITS-1:0]   SLOT_LAST   = SLOT_BITS'(SLOTS - 1);
  localparam logic [5:0]             CENTRE_BASE = 6'(REACH + 1);
  localparam logic [5:0]             SLOT_BASE   = 6'(SLOTS - HALF);

  logic                    reset_open;
  logic                    unit_clk;
  logic                    strobe_clk;
  logic                    select_clk;

  logic                    centre_write;
  logic                    column_write;
  logic [CENTRE_BITS-1:0]  centre_pointer;
  logic [SLOT_BITS-1:0]    slot_pointer;
  logic [ENTRIES-1:0]      centre_hit;

  logic [1:0]              centre_line;
  logic [23:0]             centre_stream;
  logic                    upper_load;
  logic                    lower_load;
  logic [20:0]             upper_data;
  logic [20:0]             lower_data;

  logic [23:0]             centre_ring  [ENTRIES];
  logic [20:0]             upper_ring   [SLOTS];
  logic [20:0]             lower_ring   [SLOTS];

  logic [11:0]             width;
  logic [11:0]             left_gap;
  logic [11:0]             right_gap;
  logic                    left_near;
  logic                    right_near;
  logic [5:0]              tap_offset   [TAPS];
  logic [5:0]              centre_index [TAPS];
  logic [5:0]              slot_index   [TAPS];

  logic [23:0]             centre;
  logic                    flag_next;
  logic [20:0]             centre_tap    [TAPS];
  logic [20:0]             upper_tap     [TAPS];
  logic [20:0]             lower_tap     [TAPS];
  logic [20:0]             above         [TAPS];
  logic [20:0]             below         [TAPS];
  logic [NEIGHBORS*20-1:0] neighbor_value;
  logic [NEIGHBORS-1:0]    neighbor_flag;

  // The gate opens through reset_open while the reset lasts, because a simulation that starts
  // with the reset low applies the asynchronous reset only at a clock edge.
  always_ff @(posedge clk) begin
    reset_open <= !rst_n;
  end

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (row_run || reset_open),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // column strobes, one clock ahead
  // the pointers run freely while a row is in flight, because only their distance to the column matters
  // These registers take a stage gate of their own, so that no register hangs directly below the
  // unit gate and the tree needs no delay buffers there to match them.
  assign width = {1'b0, frame_width};

  lfm_clock_gate u_strobe_gate (
    .clk       (unit_clk),
    .enable    (row_run || reset_open),
    .test_mode (test_mode),
    .gated_clk (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_write   <= 1'b0;
      column_write   <= 1'b0;
      centre_pointer <= '0;
      slot_pointer   <= '0;
    end else begin
      centre_write   <= row_run && (row_phase >= 12'd4) && (row_phase <= width + 12'd3);
      column_write   <= row_run && (row_phase >= 12'd9) && (row_phase <= width + 12'd8);
      centre_pointer <= (centre_pointer == CENTRE_LAST) ? '0 : centre_pointer + 1'b1;
      slot_pointer   <= (slot_pointer == SLOT_LAST) ? '0 : slot_pointer + 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      centre_hit[i] = centre_pointer == CENTRE_BITS'(i);
    end
  end

  // line selection, the margin bits below the confidence are not carried
  assign centre_line   = row_line + 2'd2;
  assign centre_stream = {line_stream[32*centre_line+29 +: 3], line_stream[32*centre_line +: 21]};

  // centre ring, one entry written a clock
  // the stream reaches only the entry being written, which keeps the other entries' inputs quiet
  for (genvar i = 0; i < ENTRIES; i++) begin : g_centre
    logic        load;
    logic        entry_clk;
    logic [23:0] entry;

    assign load = centre_write && centre_hit[i];

    lfm_clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= load ? centre_stream : '0;
    end

    assign centre_ring[i] = entry;
  end

  // neighbor rows, written only for the columns a flagged centre needs
  // their data is held at zero otherwise, which keeps the slot inputs quiet
  assign upper_load = column_write && neighbor_write && row_upper;
  assign lower_load = column_write && neighbor_write && row_lower;
  assign upper_data = upper_load ? line_stream[32*row_line +: 21] : '0;
  assign lower_data = lower_load ? lower_result : '0;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        upper_clk;
    logic        lower_clk;
    logic [20:0] upper_value;
    logic [20:0] lower_value;

    lfm_clock_gate u_upper_gate (
      .clk       (unit_clk),
      .enable    (upper_load && (slot_pointer == SLOT_BITS'(i))),
      .test_mode (test_mode),
      .gated_clk (upper_clk)
    );

    lfm_clock_gate u_lower_gate (
      .clk       (unit_clk),
      .enable    (lower_load && (slot_pointer == SLOT_BITS'(i))),
      .test_mode (test_mode),
      .gated_clk (lower_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_value <= upper_data;
    end

    always_ff @(posedge lower_clk) begin
      lower_value <= lower_data;
    end

    assign upper_ring[i] = upper_value;
    assign lower_ring[i] = lower_value;
  end

  // centre, the entry written SLOTS + LEAD - REACH clocks ago
  always_comb begin
    centre    = '0;
    flag_next = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      centre    = centre | ({24{centre_hit[(i + ENTRIES - REACH) % ENTRIES]}} & centre_ring[i]);
      flag_next = flag_next || (centre_hit[(i + ENTRIES - REACH - 1) % ENTRIES] && centre_ring[i][20]);
    end
  end

  assign win_centre = {centre[23:21], 8'd0, centre[20:0]};

  // the gain match takes its operands only from a flagged centre, so they are held at zero otherwise
  assign win_match_centre = centre[20] ? centre[20:0] : 21'd0;

  // tap positions for the next centre, mirrored at the left and right edges
  assign left_gap   = row_phase - OUTPUT_LEAD;
  assign right_gap  = width + OUTPUT_LEAD - 12'd1 - row_phase;
  assign left_near  = left_gap[11:2] == 10'd0;
  assign right_near = right_gap[11:2] == 10'd0;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_offset[k] = 6'(2 * k - REACH);
      if ((2 * k < REACH) && left_near && ({4'd0, left_gap[1:0]} < 6'(REACH - 2 * k))) begin
        tap_offset[k] = -{3'd0, left_gap[1:0], 1'b0} - 6'(2 * k - REACH);
      end else if ((2 * k > REACH) && right_near && ({4'd0, right_gap[1:0]} < 6'(2 * k - REACH))) begin
        tap_offset[k] = {3'd0, right_gap[1:0], 1'b0} - 6'(2 * k - REACH);
      end
      centre_index[k] = 6'(centre_pointer) + CENTRE_BASE + tap_offset[k];
      if (centre_index[k] >= 6'(ENTRIES)) begin
        centre_index[k] = centre_index[k] - 6'(ENTRIES);
      end
      slot_index[k] = 6'(slot_pointer) + SLOT_BASE + tap_offset[k];
      if (slot_index[k] >= 6'(SLOTS)) begin
        slot_index[k] = slot_index[k] - 6'(SLOTS);
      end
    end
  end

  // the neighbor taps move only for a flagged centre, and the centre tap is the centre itself
  lfm_clock_gate u_select_gate (
    .clk       (unit_clk),
    .enable    (flag_next),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [SLOTS-1:0] slot_select;
    logic [20:0]      upper_value;
    logic [20:0]      lower_value;

    always_ff @(posedge select_clk) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_select[i] <= slot_index[k] == 6'(i);
      end
    end

    always_comb begin
      upper_value = '0;
      lower_value = '0;
      for (int i = 0; i < SLOTS; i++) begin
        upper_value = upper_value | ({21{slot_select[i]}} & upper_ring[i]);
        lower_value = lower_value | ({21{slot_select[i]}} & lower_ring[i]);
      end
    end

    assign upper_tap[k] = upper_value;
    assign lower_tap[k] = lower_value;

    if (k == MID) begin : g_middle
      assign centre_tap[k] = centre[20:0];
    end else begin : g_side
      logic [ENTRIES-1:0] centre_select;
      logic [20:0]        centre_value;

      always_ff @(posedge select_clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
          centre_select[i] <= centre_index[k] == 6'(i);
        end
      end

      always_comb begin
        centre_value = '0;
        for (int i = 0; i < ENTRIES; i++) begin
          centre_value = centre_value | ({21{centre_select[i]}} & centre_ring[i][20:0]);
        end
      end

      assign centre_tap[k] = centre_value;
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
      neighbor_value[20*k +: 20]            = above[k][19:0];
      neighbor_flag[k]                      = above[k][20];
      neighbor_value[20*(2*TAPS-1+k) +: 20] = below[k][19:0];
      neighbor_flag[2*TAPS-1+k]             = below[k][20];
    end
    for (int k = 0; k < TAPS - 1; k++) begin
      neighbor_value[20*(TAPS+k) +: 20] = centre_tap[(k < MID) ? k : k + 1][19:0];
      neighbor_flag[TAPS+k]             = centre_tap[(k < MID) ? k : k + 1][20];
    end
  end

  // A row mirrored from the centre row would pass the centre stream on, so the neighbors are
  // held as well.
  assign win_neighbor_value = centre[20] ? neighbor_value : '0;
  assign win_neighbor_flag  = centre[20] ? neighbor_flag : '0;

endmodule
