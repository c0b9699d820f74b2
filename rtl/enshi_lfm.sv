module enshi_lfm #(
  parameter int WINDOW_WIDTH = 3
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        irq,
  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int HALF      = (WINDOW_WIDTH - 1) / 2;
  localparam int NEIGHBORS = 3 * (2 * (HALF / 2) + 1) - 1;

  logic                    clk;
  logic                    regs_axi_clk;

  // shadow settings
  logic                    lfm_enable;
  logic [10:0]             frame_width;
  logic [10:0]             frame_height;
  logic [11:0]             line_period;
  logic [1:0]              cfa_phase;
  logic [11:0]             smax_factor;
  logic [2:0]              smooth_shift;
  logic [15:0]             gain_min;
  logic [15:0]             gain_max;
  logic [47:0]             black;
  logic [63:0]             ratio;
  logic [319:0]            noise;

  // input stage
  logic                    frame_load;
  logic                    frame_started;
  logic                    in_valid;
  logic [47:0]             in_data;
  logic [10:0]             in_x;
  logic [10:0]             in_y;
  logic                    in_frame_start;
  logic                    in_row_start;
  logic                    error_early_start;
  logic                    error_missing_start;
  logic                    error_short_line;
  logic                    error_long_line;

  // normalizer and estimator
  logic                    norm_valid;
  logic [79:0]             norm_value;
  logic                    norm_first;
  logic [10:0]             norm_y;
  logic                    est_valid;
  logic [31:0]             est_result;
  logic [10:0]             est_x;
  logic [10:0]             est_y;

  // frame timing, line buffer and window
  logic                    window_busy;
  logic                    row_run;
  logic [11:0]             row_phase;
  logic [1:0]              row_line;
  logic                    row_upper;
  logic                    row_lower;
  logic [1:0]              upper_source;
  logic [1:0]              lower_source;
  logic [127:0]            line_stream;
  logic                    neighbor_write;
  logic [511:0]            lb_dout;
  logic                    win_valid;
  logic                    win_line_start;
  logic                    win_line_end;
  logic                    win_frame_start;
  logic                    win_frame_end;
  logic [31:0]             win_centre;
  logic [20:0]             win_match_centre;
  logic [NEIGHBORS*20-1:0] win_neighbor_value;
  logic [NEIGHBORS-1:0]    win_neighbor_flag;

  // gain match and output
  logic                    gain_valid;
  logic [19:0]             gain_value;
  logic                    frame_done;

  // statistics
  logic                    stats_ready;
  logic [7:0]              stats_tile_row;
  logic                    stats_valid;
  logic                    stats_bank;
  logic                    stats_read_request;
  logic [8:0]              stats_read_index;
  logic                    stats_read_done;
  logic [31:0]             stats_read_data;

  // memory bist
  logic                    bist_request;
  logic                    bist_active;
  logic                    bist_sram_enable;
  logic                    mbist_busy;
  logic                    mbist_done;
  logic [9:0]              mbist_fail_bits;
  logic [7:0]              lb_bist_men;
  logic [7:0]              lb_bist_wen;
  logic [7:0]              lb_bist_ren;
  logic [8:0]              lb_bist_addr;
  logic [63:0]             lb_bist_din;
  logic [1:0]              ts_bist_men;
  logic [1:0]              ts_bist_wen;
  logic [1:0]              ts_bist_ren;
  logic [8:0]              ts_bist_addr;
  logic [31:0]             ts_bist_din;
  logic [63:0]             ts_dout;

  // clock entry
  lfm_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (clk)
  );

  lfm_clock_mux u_axi_clock_mux (
    .functional_clk (axi_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (regs_axi_clk)
  );

  // scan chains are stitched in the netlist
  assign scan_out = 8'd0;

  lfm_regs u_regs (
    .clk                 (clk),
    .axi_clk             (regs_axi_clk),
    .rst_n               (core_rst_n),
    .axi_rst_n           (axi_rst_n),
    .test_mode           (test_mode),
    .s_axil_awaddr       (s_axil_awaddr[11:2]),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata[19:0]),
    .s_axil_wstrb        (s_axil_wstrb[2:0]),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr[11:2]),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .irq                 (irq),
    .bist_en             (bist_en),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_request        (bist_request),
    .bist_active         (bist_active),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_fail_bits     (mbist_fail_bits),
    .frame_load          (frame_load),
    .frame_started       (frame_started),
    .frame_done          (frame_done),
    .error_early_start   (error_early_start),
    .error_missing_start (error_missing_start),
    .error_short_line    (error_short_line),
    .error_long_line     (error_long_line),
    .stats_ready         (stats_ready),
    .stats_tile_row      (stats_tile_row),
    .stats_valid         (stats_valid),
    .stats_bank          (stats_bank),
    .stats_read_request  (stats_read_request),
    .stats_read_index    (stats_read_index),
    .stats_read_done     (stats_read_done),
    .stats_read_data     (stats_read_data),
    .lfm_enable          (lfm_enable),
    .frame_width         (frame_width),
    .frame_height        (frame_height),
    .line_period         (line_period),
    .cfa_phase           (cfa_phase),
    .smax_factor         (smax_factor),
    .smooth_shift        (smooth_shift),
    .gain_min            (gain_min),
    .gain_max            (gain_max),
    .black               (black),
    .ratio               (ratio),
    .noise               (noise)
  );

  lfm_input u_input (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .frame_width         (frame_width),
    .frame_height        (frame_height),
    .bist_active         (bist_active),
    .window_busy         (window_busy),
    .frame_load          (frame_load),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_x                (in_x),
    .in_y                (in_y),
    .in_frame_start      (in_frame_start),
    .in_row_start        (in_row_start),
    .error_early_start   (error_early_start),
    .error_missing_start (error_missing_start),
    .error_short_line    (error_short_line),
    .error_long_line     (error_long_line),
    .frame_started       (frame_started)
  );

  lfm_normalizer u_normalizer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_x             (in_x),
    .in_y             (in_y),
    .black            (black),
    .ratio            (ratio),
    .norm_valid       (norm_valid),
    .norm_value       (norm_value),
    .norm_first       (norm_first),
    .norm_y           (norm_y)
  );

  lfm_estimator u_estimator (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .norm_valid       (norm_valid),
    .norm_value       (norm_value),
    .norm_first       (norm_first),
    .norm_y           (norm_y),
    .lfm_enable       (lfm_enable),
    .smax_factor      (smax_factor),
    .noise            (noise),
    .est_valid        (est_valid),
    .est_result       (est_result),
    .est_x            (est_x),
    .est_y            (est_y)
  );

  lfm_frame_timing #(
    .WINDOW_WIDTH (WINDOW_WIDTH)
  ) u_frame_timing (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .in_row_start    (in_row_start),
    .in_frame_start  (in_frame_start),
    .in_y            (in_y),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .line_period     (line_period),
    .bist_active     (bist_active),
    .window_busy     (window_busy),
    .row_run         (row_run),
    .row_phase       (row_phase),
    .row_line        (row_line),
    .row_upper       (row_upper),
    .row_lower       (row_lower),
    .upper_source    (upper_source),
    .lower_source    (lower_source),
    .win_valid       (win_valid),
    .win_line_start  (win_line_start),
    .win_line_end    (win_line_end),
    .win_frame_start (win_frame_start),
    .win_frame_end   (win_frame_end)
  );

  lfm_line_buffer #(
    .WINDOW_WIDTH (WINDOW_WIDTH)
  ) u_line_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .frame_width      (frame_width),
    .bist_active      (bist_active),
    .row_run          (row_run),
    .row_phase        (row_phase),
    .row_line         (row_line),
    .row_upper        (row_upper),
    .est_valid        (est_valid),
    .est_x            (est_x),
    .est_line         (est_y[1:0]),
    .est_result       (est_result),
    .bist_sram_enable (bist_sram_enable),
    .lb_bist_men      (lb_bist_men),
    .lb_bist_wen      (lb_bist_wen),
    .lb_bist_ren      (lb_bist_ren),
    .lb_bist_addr     (lb_bist_addr),
    .lb_bist_din      (lb_bist_din),
    .lb_dout          (lb_dout),
    .line_stream      (line_stream),
    .neighbor_write   (neighbor_write)
  );

  lfm_window #(
    .WINDOW_WIDTH (WINDOW_WIDTH)
  ) u_window (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .frame_width        (frame_width),
    .row_run            (row_run),
    .row_phase          (row_phase),
    .row_line           (row_line),
    .row_upper          (row_upper),
    .row_lower          (row_lower),
    .upper_source       (upper_source),
    .lower_source       (lower_source),
    .neighbor_write     (neighbor_write),
    .line_stream        (line_stream),
    .lower_result       (est_result[20:0]),
    .win_centre         (win_centre),
    .win_match_centre   (win_match_centre),
    .win_neighbor_value (win_neighbor_value),
    .win_neighbor_flag  (win_neighbor_flag)
  );

  lfm_tile_stats u_tile_stats (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .est_valid          (est_valid),
    .est_result         (est_result[20:0]),
    .est_x              (est_x),
    .est_y              (est_y),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .cfa_phase          (cfa_phase),
    .bist_active        (bist_active),
    .stats_valid        (stats_valid),
    .stats_bank         (stats_bank),
    .stats_read_request (stats_read_request),
    .stats_read_index   (stats_read_index),
    .stats_read_done    (stats_read_done),
    .stats_read_data    (stats_read_data),
    .stats_ready        (stats_ready),
    .stats_tile_row     (stats_tile_row),
    .bist_sram_enable   (bist_sram_enable),
    .ts_bist_men        (ts_bist_men),
    .ts_bist_wen        (ts_bist_wen),
    .ts_bist_ren        (ts_bist_ren),
    .ts_bist_addr       (ts_bist_addr),
    .ts_bist_din        (ts_bist_din),
    .ts_dout            (ts_dout)
  );

  lfm_gain_match #(
    .WINDOW_WIDTH (WINDOW_WIDTH)
  ) u_gain_match (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .win_valid          (win_valid),
    .win_line_start     (win_line_start),
    .win_centre         (win_match_centre),
    .win_neighbor_value (win_neighbor_value),
    .win_neighbor_flag  (win_neighbor_flag),
    .gain_min           (gain_min),
    .gain_max           (gain_max),
    .smooth_shift       (smooth_shift),
    .gain_valid         (gain_valid),
    .gain_value         (gain_value)
  );

  lfm_output #(
    .WINDOW_WIDTH (WINDOW_WIDTH)
  ) u_output (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .win_valid       (win_valid),
    .win_centre      (win_centre),
    .win_line_end    (win_line_end),
    .win_frame_start (win_frame_start),
    .win_frame_end   (win_frame_end),
    .gain_valid      (gain_valid),
    .gain_value      (gain_value),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .frame_done      (frame_done)
  );

  lfm_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .bist_request     (bist_request),
    .lb_dout          (lb_dout),
    .ts_dout          (ts_dout),
    .bist_active      (bist_active),
    .bist_sram_enable (bist_sram_enable),
    .lb_bist_men      (lb_bist_men),
    .lb_bist_wen      (lb_bist_wen),
    .lb_bist_ren      (lb_bist_ren),
    .lb_bist_addr     (lb_bist_addr),
    .lb_bist_din      (lb_bist_din),
    .ts_bist_men      (ts_bist_men),
    .ts_bist_wen      (ts_bist_wen),
    .ts_bist_ren      (ts_bist_ren),
    .ts_bist_addr     (ts_bist_addr),
    .ts_bist_din      (ts_bist_din),
    .bist_fail_bits   (mbist_fail_bits),
    .bist_done        (mbist_done),
    .bist_busy        (mbist_busy)
  );

endmodule
