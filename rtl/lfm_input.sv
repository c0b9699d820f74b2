module lfm_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic [10:0] frame_width,
  input  logic [10:0] frame_height,
  input  logic        bist_active,
  input  logic        window_busy,

  output logic        frame_load,

  output logic        in_valid,
  output logic [47:0] in_data,
  output logic [10:0] in_x,
  output logic [10:0] in_y,
  output logic        in_frame_start,
  output logic        in_row_start,

  output logic        error_early_start,
  output logic        error_missing_start,
  output logic        error_short_line,
  output logic        error_long_line,

  output logic        frame_started
);

  typedef enum logic [1:0] {
    DISCARD,
    RECEIVING,
    COMPLETE
  } frame_state_t;

  frame_state_t frame_state;
  logic         row_open;

  logic         reset_open;
  logic         unit_clk;
  logic         state_clk;
  logic         data_clk;
  logic         row_clk;

  logic         start;
  logic         pixel;
  logic         receiving;
  logic         line_full;
  logic         accept;
  logic [10:0]  next_column;
  logic [10:0]  next_row;
  logic [10:0]  column;
  logic [10:0]  row;
  logic         last_row;
  logic         short_end;
  logic         start_row_end;
  logic         single_row_end;
  logic         incomplete;
  logic         complete;
  logic         state_load;
  logic         early;
  logic         missing;
  logic         short_line;
  logic         long_line;
  logic         error_any;

  // port decode
  assign start     = s_axis_tvalid && s_axis_tuser && !bist_active;
  assign pixel     = s_axis_tvalid && !s_axis_tuser && !bist_active;
  assign receiving = pixel && incomplete;
  assign line_full = row_open && (in_x == frame_width - 11'd1);
  assign accept    = start || (receiving && !line_full);

  assign frame_load = start;

  // position of a pixel without TUSER, so that the port enters the checks last
  always_comb begin
    if (row_open) begin
      next_column = in_x + 11'd1;
      next_row    = in_y;
    end else begin
      next_column = '0;
      next_row    = in_y + 11'd1;
    end
  end

  assign column    = start ? '0 : next_column;
  assign row       = start ? '0 : next_row;
  assign last_row  = next_row == frame_height - 11'd1;
  assign short_end = next_column != frame_width - 11'd1;

  // checks on the TUSER pixel
  // The settings of a frame are copied at the edge that takes its TUSER pixel, so a TUSER pixel
  // that ends its row is checked in the next clock. A frame of one row is complete from then on.
  assign start_row_end  = in_frame_start && !row_open && !bist_active;
  assign single_row_end = start_row_end && (frame_height == 11'd1);
  assign incomplete     = (frame_state == RECEIVING) && !single_row_end;
  assign complete       = (frame_state == COMPLETE) || single_row_end;

  // port capture of valid and sideband, never gated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_frame_start <= 1'b0;
      in_row_start   <= 1'b0;
    end else begin
      in_valid       <= accept;
      in_frame_start <= start;
      in_row_start   <= accept && (column == '0);
    end
  end

  assign frame_started = in_frame_start;

  // The gates of reset flops open through reset_open while the reset lasts, because a simulation
  // that starts with the reset low applies the asynchronous reset only at a clock edge.
  always_ff @(posedge clk) begin
    reset_open <= !rst_n;
  end

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (s_axis_tvalid || bist_active || error_any || start_row_end || reset_open),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // frame state, clocked only when it changes or an error pulse is set or cleared
  assign state_load = bist_active || start || (receiving && (s_axis_tlast || !row_open)) || single_row_end;
  // A last row of one pixel completes the frame a clock before the frame timing arms its flush rows,
  // so the row start that is still in the capture registers counts as busy too. Neither belongs to
  // the frame whose start is still in the capture registers.
  assign early      = start && (incomplete || (complete && !in_frame_start && (window_busy || in_row_start)));
  assign missing    = pixel && complete;
  assign short_line = (receiving && !line_full && s_axis_tlast && short_end) || (start_row_end && (frame_width != 11'd1));
  assign long_line  = receiving && line_full;
  assign error_any  = error_early_start || error_missing_start || error_short_line || error_long_line;

  lfm_clock_gate u_state_gate (
    .clk       (unit_clk),
    .enable    (state_load || early || missing || short_line || long_line || error_any || reset_open),
    .test_mode (test_mode),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= DISCARD;
      row_open    <= 1'b0;
    end else if (bist_active) begin
      frame_state <= DISCARD;
      row_open    <= 1'b0;
    end else if (start || receiving) begin
      if (receiving && s_axis_tlast && last_row) begin
        frame_state <= COMPLETE;
      end else begin
        frame_state <= RECEIVING;
      end
      row_open <= !s_axis_tlast;
    end else if (single_row_end) begin
      frame_state <= COMPLETE;
    end
  end

  // malformed input
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_early_start   <= 1'b0;
      error_missing_start <= 1'b0;
      error_short_line    <= 1'b0;
      error_long_line     <= 1'b0;
    end else begin
      error_early_start   <= early;
      error_missing_start <= missing;
      error_short_line    <= short_line;
      error_long_line     <= long_line;
    end
  end

  // pixel and position, the row only at column zero
  lfm_clock_gate u_data_gate (
    .clk       (unit_clk),
    .enable    (accept || reset_open),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  lfm_clock_gate u_row_gate (
    .clk       (unit_clk),
    .enable    ((accept && (column == '0)) || reset_open),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_x <= '0;
    end else begin
      in_x <= column;
    end
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_y <= '0;
    end else begin
      in_y <= row;
    end
  end

  always_ff @(posedge data_clk) begin
    in_data <= s_axis_tdata;
  end

endmodule
