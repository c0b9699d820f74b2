module lfm_frame_timing #(
  parameter  int WINDOW_WIDTH = 3,
  localparam int HALF         = (WINDOW_WIDTH - 1) / 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_row_start,
  input  logic        in_frame_start,
  input  logic [10:0] in_y,

  input  logic [10:0] frame_width,
  input  logic [10:0] frame_height,
  input  logic [11:0] line_period,
  input  logic        bist_active,

  output logic        window_busy,

  output logic        row_run,
  output logic [11:0] row_phase,
  output logic [1:0]  row_line,
  output logic        row_upper,
  output logic        row_lower,
  output logic [1:0]  upper_source,
  output logic [1:0]  lower_source,

  output logic        win_valid,
  output logic        win_line_start,
  output logic        win_line_end,
  output logic        win_frame_start,
  output logic        win_frame_end
);

  localparam logic [1:0] SOURCE_UPPER  = 2'd0;
  localparam logic [1:0] SOURCE_CENTRE = 2'd1;
  localparam logic [1:0] SOURCE_LOWER  = 2'd2;

  localparam logic [11:0] OUTPUT_LEAD = 12'(HALF + 10);

  logic        reset_open;
  logic        unit_clk;
  logic        flush_clk;
  logic        row_clk;
  logic        launch_clk;
  logic        settings_clk;
  logic        output_clk;

  logic        frame_active;
  logic        flush_pending;
  logic        flush_second;
  logic [11:0] flush_count;
  logic [10:0] flush_width;
  logic [10:0] flush_row;
  logic        row_last;
  logic        output_on;
  logic        output_held;
  logic [10:0] output_count;
  logic        output_first;
  logic        output_last;

  logic        last_input_row;
  logic        frame_start;
  logic        flush_arm;
  logic        real_start;
  logic        flush_start;
  logic        launch;
  logic [10:0] launch_row;
  logic [10:0] row_width;
  logic [11:0] phase_last;
  logic        row_end;
  logic [11:0] phase_output_end;
  logic        output_load;
  logic        output_end;
  logic        output_hold;
  logic        output_change;
  logic        output_next;
  logic        line_start_next;
  logic        line_end_next;
  logic        frame_end_next;

  // row launch
  assign last_input_row = in_y == frame_height - 11'd1;
  assign frame_start    = in_row_start && in_frame_start;
  assign real_start     = in_row_start && frame_active && !bist_active && (in_y[10:1] != 10'd0);
  assign flush_start    = flush_pending && (flush_count == 12'd0) && !bist_active;
  assign launch         = real_start || flush_start;

  always_comb begin
    if (real_start) begin
      launch_row = in_y;
    end else if (flush_second) begin
      launch_row = flush_row + 11'd1;
    end else begin
      launch_row = flush_row;
    end
  end

  // row end
  // A row runs on the width that it was launched with, because a frame start during the last flush
  // row copies the next frame's width into the settings while that row is still running.
  assign phase_last = {1'b0, row_width} + OUTPUT_LEAD;
  assign row_end    = row_phase == phase_last;

  // unit gate
  // This gate and the ones below it that clock reset flops open through reset_open while the reset
  // lasts, because a simulation that starts with the reset low applies the asynchronous reset only
  // at a clock edge. They stay open for one clock after the reset, so the flush and row registers
  // below change only under their own conditions.
  always_ff @(posedge clk) begin
    reset_open <= !rst_n;
  end

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (row_run || flush_pending || in_row_start || (bist_active && frame_active) || reset_open),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // frame state
  // A frame stays active until a core reset or BIST. Ending it with its last flush row would also
  // end a frame that starts in the launch clock of that row.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (bist_active) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
    end
  end

  // flush rows after the last input row
  assign flush_arm = in_row_start && frame_active && last_input_row;

  lfm_clock_gate u_flush_gate (
    .clk       (unit_clk),
    .enable    (flush_pending || flush_arm || reset_open),
    .test_mode (test_mode),
    .gated_clk (flush_clk)
  );

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_second  <= 1'b0;
      flush_count   <= 12'd0;
      window_busy   <= 1'b0;
    end else if (bist_active || frame_start) begin
      flush_pending <= 1'b0;
      window_busy   <= 1'b0;
    end else if (flush_arm) begin
      flush_pending <= 1'b1;
      flush_second  <= 1'b0;
      flush_count   <= line_period - 12'd1;
      window_busy   <= 1'b1;
    end else if (flush_pending) begin
      if (flush_count == 12'd0) begin
        flush_pending <= !flush_second;
        flush_second  <= 1'b1;
        flush_count   <= line_period - 12'd1;
      end else begin
        flush_count <= flush_count - 12'd1;
      end
      // the last flush row starts on the port cycle with count 1
      if (flush_second && (flush_count == 12'd2)) begin
        window_busy <= 1'b0;
      end
    end
  end

  // flush row settings, taken at the last input row
  // A frame start is seen one clock after the settings were copied for the next frame, so a flush
  // row launched in that clock must not take them from the shadow settings.
  lfm_clock_gate u_settings_gate (
    .clk       (unit_clk),
    .enable    (flush_arm),
    .test_mode (test_mode),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    flush_width <= frame_width;
    flush_row   <= frame_height;
  end

  // row stream
  lfm_clock_gate u_row_gate (
    .clk       (unit_clk),
    .enable    (row_run || launch || reset_open),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_run   <= 1'b0;
      row_phase <= 12'd0;
      row_last  <= 1'b0;
    end else begin
      row_phase <= launch ? 12'd2 : row_phase + 12'd1;
      if (bist_active) begin
        row_run  <= 1'b0;
        row_last <= 1'b0;
      end else if (launch) begin
        row_run  <= 1'b1;
        row_last <= flush_start && flush_second;
      end else begin
        row_run <= row_run && !row_end;
      end
    end
  end

  // row settings, loaded once a row
  lfm_clock_gate u_launch_gate (
    .clk       (unit_clk),
    .enable    (launch),
    .test_mode (test_mode),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    row_width <= real_start ? frame_width : flush_width;
    row_line  <= launch_row[1:0];
    row_upper <= launch_row[10:2] != 9'd0;
    row_lower <= real_start;
    if (launch_row == 11'd2) begin
      upper_source <= SOURCE_LOWER;
    end else if (launch_row == 11'd3) begin
      upper_source <= SOURCE_CENTRE;
    end else begin
      upper_source <= SOURCE_UPPER;
    end
    if (real_start) begin
      lower_source <= SOURCE_LOWER;
    end else if (flush_second) begin
      lower_source <= SOURCE_UPPER;
    end else begin
      lower_source <= SOURCE_CENTRE;
    end
  end

  // output framing
  // A row's output follows its phase. A launch while the row is still leaving moves the rest of the
  // row into output_count, which counts down until the next row's first pixel replaces it, so a row
  // that would overlap ends there without TLAST and keeps its frame end. These registers are clocked
  // only around those events, not on every pixel.
  assign phase_output_end = {1'b0, row_width} + OUTPUT_LEAD - 12'd1;
  assign output_load      = row_run && !launch && !bist_active && (row_phase == OUTPUT_LEAD - 12'd1);
  assign output_end       = (output_on && (row_phase == phase_output_end)) || (output_held && (output_count == 11'd1));
  assign output_hold      = launch && output_on && !output_end;

  assign output_next     = !bist_active && (output_on || output_held);
  assign line_start_next = output_next && output_first;
  assign line_end_next   = output_next && output_end;
  assign frame_end_next  = output_next && output_last && (output_end || output_load);

  assign output_change = output_load || output_first || output_end || output_hold || output_held
                      || (bist_active && output_on)
                      || (output_next != win_valid) || win_line_start || win_line_end || win_frame_end;

  lfm_clock_gate u_output_gate (
    .clk       (unit_clk),
    .enable    (output_change || reset_open),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_on    <= 1'b0;
      output_held  <= 1'b0;
      output_count <= 11'd0;
      output_first <= 1'b0;
      output_last  <= 1'b0;
    end else if (bist_active) begin
      output_on    <= 1'b0;
      output_held  <= 1'b0;
      output_first <= 1'b0;
    end else if (output_load) begin
      output_on    <= 1'b1;
      output_held  <= 1'b0;
      output_first <= 1'b1;
      output_last  <= row_last;
    end else begin
      output_first <= 1'b0;
      if (output_hold) begin
        output_on    <= 1'b0;
        output_held  <= 1'b1;
        output_count <= phase_output_end[10:0] - row_phase[10:0];
      end else if (output_end) begin
        output_on   <= 1'b0;
        output_held <= 1'b0;
      end else if (output_held) begin
        output_count <= output_count - 11'd1;
      end
    end
  end

  // window framing
  // only the first output row takes its upper neighbors from the lower row
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid       <= 1'b0;
      win_line_start  <= 1'b0;
      win_line_end    <= 1'b0;
      win_frame_start <= 1'b0;
      win_frame_end   <= 1'b0;
    end else begin
      win_valid       <= output_next;
      win_line_start  <= line_start_next;
      win_line_end    <= line_end_next;
      win_frame_start <= line_start_next && (upper_source == SOURCE_LOWER);
      win_frame_end   <= frame_end_next;
    end
  end

endmodule
