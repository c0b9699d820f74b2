module lfm_regs (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,

  input  logic [11:2]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [19:0]  s_axil_wdata,
  input  logic [2:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:2]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         bist_en,
  output logic         bist_done,
  output logic         bist_fail,
  output logic         bist_request,
  input  logic         bist_active,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic [9:0]   mbist_fail_bits,

  input  logic         frame_load,
  input  logic         frame_started,
  input  logic         frame_done,
  input  logic         error_early_start,
  input  logic         error_missing_start,
  input  logic         error_short_line,
  input  logic         error_long_line,

  input  logic         stats_ready,
  input  logic [7:0]   stats_tile_row,
  output logic         stats_valid,
  output logic         stats_bank,
  output logic         stats_read_request,
  output logic [8:0]   stats_read_index,
  input  logic         stats_read_done,
  input  logic [31:0]  stats_read_data,

  output logic         lfm_enable,
  output logic [10:0]  frame_width,
  output logic [10:0]  frame_height,
  output logic [11:0]  line_period,
  output logic [1:0]   cfa_phase,
  output logic [11:0]  smax_factor,
  output logic [2:0]   smooth_shift,
  output logic [15:0]  gain_min,
  output logic [15:0]  gain_max,
  output logic [47:0]  black,
  output logic [63:0]  ratio,
  output logic [319:0] noise
);

  localparam logic [31:0] BLOCK_ID = 32'h4C46_4D01;

  // word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONTROL      = 10'h001;
  localparam logic [9:0] ADDR_COMMIT       = 10'h002;
  localparam logic [9:0] ADDR_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h004;
  localparam logic [9:0] ADDR_FRAME_WIDTH  = 10'h005;
  localparam logic [9:0] ADDR_FRAME_HEIGHT = 10'h006;
  localparam logic [9:0] ADDR_LINE_PERIOD  = 10'h007;
  localparam logic [9:0] ADDR_CFA_PHASE    = 10'h008;
  localparam logic [9:0] ADDR_SMAX_FACTOR  = 10'h009;
  localparam logic [9:0] ADDR_SMOOTH_SHIFT = 10'h00A;
  localparam logic [9:0] ADDR_GAIN_MIN     = 10'h00B;
  localparam logic [9:0] ADDR_GAIN_MAX     = 10'h00C;
  localparam logic [9:0] ADDR_BLACK        = 10'h010;
  localparam logic [9:0] ADDR_RATIO        = 10'h014;
  localparam logic [9:0] ADDR_NOISE        = 10'h020;
  localparam logic [9:0] ADDR_FRAME_COUNT  = 10'h030;
  localparam logic [9:0] ADDR_STATS_STATUS = 10'h031;
  localparam logic [9:0] ADDR_BIST_STATUS  = 10'h032;

  // events 5..0 follow the STATUS bits, 6 is the commit and 7 the statistics read
  localparam int EVENT_COMMIT = 6;
  localparam int EVENT_STATS  = 7;

  logic         axi_unit_clk;
  logic         axi_unit_enable;
  logic         holding_clk;
  logic         core_unit_clk;
  logic         core_unit_enable;
  logic         status_enable;
  logic         status_clk;
  logic         shadow_clk;

  logic         bist_request_q;
  logic         axi_reset_q;
  logic         reset_open;
  logic         reset_late_q;
  logic         core_reset_hold;

  logic         write_accept_q;
  logic         bvalid_q;
  logic         read_accept_q;
  logic         read_wait_q;
  logic         rvalid_q;
  logic [31:0]  rdata_q;
  logic [1:0]   rresp_q;
  logic         bist_done_q;
  logic         bist_fail_q;

  logic         control_q;
  logic [10:0]  frame_width_q;
  logic [10:0]  frame_height_q;
  logic [11:0]  line_period_q;
  logic [1:0]   cfa_phase_q;
  logic [11:0]  smax_factor_q;
  logic [2:0]   smooth_shift_q;
  logic [15:0]  gain_min_q;
  logic [15:0]  gain_max_q;
  logic [11:0]  black_q [4];
  logic [15:0]  ratio_q [4];
  logic [19:0]  noise_q [16];
  logic         commit_pending_q;
  logic         commit_written_q;
  logic         stats_toggle_q;
  logic [8:0]   stats_index_q;
  logic [5:0]   status_q;
  logic [5:0]   irq_enable_q;
  logic         irq_q;

  logic [7:0]   event_first_q;
  logic [7:0]   event_held_q;
  logic         reload_q;
  logic [3:0]   stats_stale_q;
  logic [15:0]  frame_count_q;
  logic         stats_valid_q;
  logic [15:0]  stats_frame_q;
  logic [7:0]   stats_row_q;
  logic [31:0]  stats_data_q;
  logic         stats_seen_q;
  logic         bist_active_q;
  logic         bist_busy_q;
  logic         bist_complete_q;
  logic [9:0]   bist_fail_bits_q;

  logic [7:0]   event_first;
  logic [7:0]   event_held;
  logic [15:0]  frame_count;
  logic         stats_valid_seen;
  logic [15:0]  stats_frame;
  logic [7:0]   stats_row;
  logic [31:0]  stats_data;
  logic         bist_active_seen;
  logic         bist_busy;
  logic         bist_complete;
  logic [9:0]   bist_fail_bits;

  logic [9:0]   write_word;
  logic [9:0]   read_word;
  logic [19:0]  write_mask;
  logic [19:0]  write_keep;
  logic [19:0]  write_bits;
  logic         write_start;
  logic         read_start;
  logic         read_stats;
  logic         stats_blocked;
  logic         stats_refused;
  logic         commit_write;
  logic         commit_taken;
  logic [5:0]   status_clear;
  logic [5:0]   status_next;
  logic [5:0]   irq_enable_next;
  logic [31:0]  register_data;
  logic [7:0]   event_pulse;
  logic         shadow_copy;
  logic         stats_finish;

  // bist_en capture, never gated
  always_ff @(posedge axi_clk) begin
    bist_request_q <= axi_rst_n && bist_en;
  end

  // axi reset sampler, masks the request toggle while the toggle is reset
  always_ff @(posedge axi_clk) begin
    axi_reset_q <= !axi_rst_n;
  end

  assign axi_unit_enable = !axi_rst_n || (s_axil_awvalid && s_axil_wvalid) || s_axil_arvalid
                        || write_accept_q || bvalid_q || read_accept_q || read_wait_q || rvalid_q
                        || (|event_held[EVENT_COMMIT:0]) || bist_complete || bist_done_q;

  lfm_clock_gate u_axi_unit_gate (
    .clk       (axi_clk),
    .enable    (axi_unit_enable),
    .test_mode (test_mode),
    .gated_clk (axi_unit_clk)
  );

  // write channel
  assign write_start = s_axil_awvalid && s_axil_wvalid && !write_accept_q && !bvalid_q;
  assign write_word  = s_axil_awaddr[11:2];
  assign write_mask  = {{4{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
  assign write_keep  = ~write_mask;
  assign write_bits  = s_axil_wdata & write_mask;

  always_ff @(posedge axi_unit_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_accept_q <= 1'b0;
      bvalid_q       <= 1'b0;
    end else begin
      write_accept_q <= write_start;
      if (write_accept_q) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // read channel
  assign read_word     = s_axil_araddr[11:2];
  assign read_stats    = s_axil_araddr[11];
  // core_rst_n itself refuses a statistics read at the first axi edge of a core reset, which
  // reset_open reaches a core clock late. The port is timed to the axi flops like a core input.
  assign stats_blocked = core_reset_hold || bist_active_seen;
  assign stats_refused = stats_blocked || !rst_n;
  assign read_start    = s_axil_arvalid && !read_accept_q && !read_wait_q && !rvalid_q && !(read_stats && stats_refused);

  always_ff @(posedge axi_unit_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_accept_q <= 1'b0;
      read_wait_q   <= 1'b0;
      rvalid_q      <= 1'b0;
      rdata_q       <= 32'd0;
      rresp_q       <= 2'b00;
    end else begin
      read_accept_q <= read_start;
      if (read_accept_q && !read_stats) begin
        rvalid_q <= 1'b1;
        rdata_q  <= register_data;
      end else if (read_accept_q) begin
        read_wait_q <= 1'b1;
      end else if (read_wait_q && stats_blocked) begin
        read_wait_q <= 1'b0;
        rvalid_q    <= 1'b1;
        rresp_q     <= 2'b10;
      end else if (read_wait_q && event_held[EVENT_STATS]) begin
        read_wait_q <= 1'b0;
        rvalid_q    <= 1'b1;
        rdata_q     <= stats_data;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
        rdata_q  <= 32'd0;
        rresp_q  <= 2'b00;
      end
    end
  end

  // read data
  always_comb begin
    register_data = 32'd0;
    case (read_word)
      ADDR_ID:           register_data = BLOCK_ID;
      ADDR_CONTROL:      register_data[0] = control_q;
      ADDR_COMMIT:       register_data[0] = commit_pending_q;
      ADDR_STATUS:       register_data[5:0] = status_q;
      ADDR_IRQ_ENABLE:   register_data[5:0] = irq_enable_q;
      ADDR_FRAME_WIDTH:  register_data[10:0] = frame_width_q;
      ADDR_FRAME_HEIGHT: register_data[10:0] = frame_height_q;
      ADDR_LINE_PERIOD:  register_data[11:0] = line_period_q;
      ADDR_CFA_PHASE:    register_data[1:0] = cfa_phase_q;
      ADDR_SMAX_FACTOR:  register_data[11:0] = smax_factor_q;
      ADDR_SMOOTH_SHIFT: register_data[2:0] = smooth_shift_q;
      ADDR_GAIN_MIN:     register_data[15:0] = gain_min_q;
      ADDR_GAIN_MAX:     register_data[15:0] = gain_max_q;
      ADDR_FRAME_COUNT:  register_data[15:0] = frame_count;
      ADDR_STATS_STATUS: register_data = {stats_valid_seen, 7'd0, stats_frame, stats_row};
      ADDR_BIST_STATUS:  register_data = {14'd0, bist_busy, bist_complete, 6'd0, bist_fail_bits};
      default: begin
        if (read_word[9:2] == ADDR_BLACK[9:2]) begin
          register_data[11:0] = black_q[read_word[1:0]];
        end else if (read_word[9:2] == ADDR_RATIO[9:2]) begin
          register_data[15:0] = ratio_q[read_word[1:0]];
        end else if (read_word[9:4] == ADDR_NOISE[9:4]) begin
          register_data[19:0] = noise_q[read_word[3:0]];
        end
      end
    endcase
  end

  // holding registers, reset through D because the core reads them
  // they change only on a write, so reads and events leave them unclocked
  lfm_clock_gate u_holding_gate (
    .clk       (axi_unit_clk),
    .enable    (!axi_rst_n || write_accept_q),
    .test_mode (test_mode),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (!axi_rst_n) begin
      control_q      <= 1'b1;
      frame_width_q  <= 11'd1920;
      frame_height_q <= 11'd1536;
      line_period_q  <= 12'd2400;
      cfa_phase_q    <= 2'd0;
      smax_factor_q  <= 12'h100;
      smooth_shift_q <= 3'd2;
      gain_min_q     <= 16'h0400;
      gain_max_q     <= 16'h4000;
      for (int i = 0; i < 4; i++) begin
        black_q[i] <= 12'd0;
        ratio_q[i] <= 16'h0100;
      end
      for (int i = 0; i < 16; i++) begin
        noise_q[i] <= 20'h01000;
      end
    end else if (write_accept_q) begin
      case (write_word)
        ADDR_CONTROL:      control_q      <= (control_q & write_keep[0]) | write_bits[0];
        ADDR_FRAME_WIDTH:  frame_width_q  <= (frame_width_q & write_keep[10:0]) | write_bits[10:0];
        ADDR_FRAME_HEIGHT: frame_height_q <= (frame_height_q & write_keep[10:0]) | write_bits[10:0];
        ADDR_LINE_PERIOD:  line_period_q  <= (line_period_q & write_keep[11:0]) | write_bits[11:0];
        ADDR_CFA_PHASE:    cfa_phase_q    <= (cfa_phase_q & write_keep[1:0]) | write_bits[1:0];
        ADDR_SMAX_FACTOR:  smax_factor_q  <= (smax_factor_q & write_keep[11:0]) | write_bits[11:0];
        ADDR_SMOOTH_SHIFT: smooth_shift_q <= (smooth_shift_q & write_keep[2:0]) | write_bits[2:0];
        ADDR_GAIN_MIN:     gain_min_q     <= (gain_min_q & write_keep[15:0]) | write_bits[15:0];
        ADDR_GAIN_MAX:     gain_max_q     <= (gain_max_q & write_keep[15:0]) | write_bits[15:0];
        default: begin
          for (int i = 0; i < 4; i++) begin
            if (write_word == ADDR_BLACK + 10'(i)) begin
              black_q[i] <= (black_q[i] & write_keep[11:0]) | write_bits[11:0];
            end
            if (write_word == ADDR_RATIO + 10'(i)) begin
              ratio_q[i] <= (ratio_q[i] & write_keep[15:0]) | write_bits[15:0];
            end
          end
          for (int i = 0; i < 16; i++) begin
            if (write_word == ADDR_NOISE + 10'(i)) begin
              noise_q[i] <= (noise_q[i] & write_keep[19:0]) | write_bits[19:0];
            end
          end
        end
      endcase
    end
  end

  // commit
  // An event seen in its second core clock comes from a copy at the previous axi edge, so a commit
  // written at that edge was not part of the copy and stays pending.
  assign commit_write = write_accept_q && (write_word == ADDR_COMMIT) && s_axil_wstrb[0] && s_axil_wdata[0];
  assign commit_taken = event_held[EVENT_COMMIT] && !(commit_written_q && !event_first[EVENT_COMMIT]);

  always_ff @(posedge axi_unit_clk) begin
    if (!axi_rst_n) begin
      commit_pending_q <= 1'b1;
    end else begin
      commit_pending_q <= commit_write || (commit_pending_q && !commit_taken);
    end
  end

  always_ff @(posedge axi_unit_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      commit_written_q <= 1'b0;
    end else begin
      commit_written_q <= commit_write;
    end
  end

  // statistics request toggle and index
  always_ff @(posedge axi_unit_clk) begin
    if (!axi_rst_n) begin
      stats_toggle_q <= 1'b0;
      stats_index_q  <= 9'd0;
    end else if (read_accept_q && read_stats) begin
      stats_toggle_q <= !stats_toggle_q;
      stats_index_q  <= read_word[8:0];
    end
  end

  // status and interrupt
  assign status_clear    = (write_accept_q && write_word == ADDR_STATUS && s_axil_wstrb[0]) ? s_axil_wdata[5:0] : 6'd0;
  assign status_next     = (status_q & ~status_clear) | event_held[5:0];
  assign irq_enable_next = (write_accept_q && write_word == ADDR_IRQ_ENABLE) ? (irq_enable_q & write_keep[5:0]) | write_bits[5:0] : irq_enable_q;

  always_ff @(posedge axi_unit_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      status_q     <= 6'd0;
      irq_enable_q <= 6'd0;
      irq_q        <= 1'b0;
    end else begin
      status_q     <= status_next;
      irq_enable_q <= irq_enable_next;
      irq_q        <= |(status_next & irq_enable_next);
    end
  end

  // bist result ports
  always_ff @(posedge axi_unit_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
    end else begin
      bist_done_q <= bist_complete;
      bist_fail_q <= bist_complete && (|bist_fail_bits);
    end
  end

  // core reset sampler, never gated
  // reset_open keeps the core gates open while the reset lasts, because a simulation that starts
  // with the reset low applies the asynchronous reset only at a clock edge.
  always_ff @(posedge clk) begin
    reset_open <= !rst_n;
  end

  assign shadow_copy = frame_load && (reload_q || (commit_pending_q && !event_held[EVENT_COMMIT]));

  assign event_pulse = {stats_read_done, shadow_copy, error_long_line, error_short_line,
                        error_missing_start, error_early_start, stats_finish, frame_done};

  assign stats_read_request = (stats_toggle_q != stats_seen_q) && !axi_reset_q;
  assign stats_read_index   = stats_index_q;

  assign status_enable    = reset_open || frame_started || (|event_pulse) || (|event_first_q) || (|event_held_q)
                         || bist_active || bist_active_q;
  assign core_unit_enable = status_enable || reset_late_q || (stats_toggle_q != stats_seen_q) || (stats_stale_q != 4'd0);

  lfm_clock_gate u_core_unit_gate (
    .clk       (clk),
    .enable    (core_unit_enable),
    .test_mode (test_mode),
    .gated_clk (core_unit_clk)
  );

  // The hold stretches a reset of one core clock so that an axi edge always sees it.
  always_ff @(posedge core_unit_clk) begin
    reset_late_q <= reset_open;
  end

  assign core_reset_hold = reset_open || reset_late_q;

  // The flops read by the axi side are reset through D. Their gate cannot open in the first clock
  // of a reset, so their outputs are forced to zero while reset_open is set, and their next state
  // is formed from the forced value. The gate opens in every clock in which they can change.
  // It is a stage gate of its own, which keeps the unit gate's tree small and gives the frame
  // start from the port a later clock edge to meet.
  lfm_clock_gate u_status_gate (
    .clk       (core_unit_clk),
    .enable    (status_enable),
    .test_mode (test_mode),
    .gated_clk (status_clk)
  );

  assign event_first      = reset_open ? '0 : event_first_q;
  assign event_held       = reset_open ? '0 : event_held_q;
  assign frame_count      = reset_open ? '0 : frame_count_q;
  assign stats_valid_seen = reset_open ? '0 : stats_valid_q;
  assign stats_frame      = reset_open ? '0 : stats_frame_q;
  assign stats_row        = reset_open ? '0 : stats_row_q;
  assign stats_data       = reset_open ? '0 : stats_data_q;
  assign bist_active_seen = reset_open ? '0 : bist_active_q;
  assign bist_busy        = reset_open ? '0 : bist_busy_q;
  assign bist_complete    = reset_open ? '0 : bist_complete_q;
  assign bist_fail_bits   = reset_open ? '0 : bist_fail_bits_q;

  // events for the axi side, held two core clocks so that one axi edge sees each
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      event_first_q <= 8'd0;
      event_held_q  <= 8'd0;
    end else begin
      event_first_q <= event_pulse;
      event_held_q  <= event_pulse | event_first;
    end
  end

  // frame counter and statistics status
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      frame_count_q <= 16'd0;
    end else if (frame_started) begin
      frame_count_q <= frame_count + 16'd1;
    end else begin
      frame_count_q <= frame_count;
    end
  end

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      stats_valid_q <= 1'b0;
      stats_frame_q <= 16'd0;
      stats_row_q   <= 8'd0;
    end else if (frame_started || bist_active) begin
      stats_valid_q <= 1'b0;
      stats_frame_q <= stats_frame;
      stats_row_q   <= stats_row;
    end else if (stats_finish) begin
      stats_valid_q <= 1'b1;
      stats_frame_q <= frame_count;
      stats_row_q   <= stats_tile_row;
    end else begin
      stats_valid_q <= stats_valid_seen;
      stats_frame_q <= stats_frame;
      stats_row_q   <= stats_row;
    end
  end

  // bist status copy
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      bist_active_q    <= 1'b0;
      bist_busy_q      <= 1'b0;
      bist_complete_q  <= 1'b0;
      bist_fail_bits_q <= 10'd0;
    end else begin
      bist_active_q    <= bist_active;
      bist_busy_q      <= mbist_busy;
      bist_complete_q  <= mbist_done;
      bist_fail_bits_q <= mbist_fail_bits;
    end
  end

  // statistics request follows the toggle, also through a core reset
  always_ff @(posedge core_unit_clk) begin
    stats_seen_q <= stats_toggle_q;
  end

  // statistics read data
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      stats_data_q <= 32'd0;
    end else if (stats_read_done) begin
      stats_data_q <= stats_read_data;
    end else begin
      stats_data_q <= stats_data;
    end
  end

  // tile rows finished after a frame start
  // stats_ready comes 16 clocks after the tile row's last pixel was in the input register
  // (normalizer 3, estimator 6, statistics 7), where frame_started marks the frame's first pixel.
  // A row that finishes in the 15 clocks after a frame start, or with it, belongs to the frame
  // before, which FRAME_COUNT no longer names, so it is dropped.
  always_ff @(posedge core_unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_stale_q <= 4'd0;
    end else if (frame_started) begin
      stats_stale_q <= 4'd15;
    end else if (stats_stale_q != 4'd0) begin
      stats_stale_q <= stats_stale_q - 4'd1;
    end
  end

  assign stats_finish = stats_ready && !frame_started && (stats_stale_q == 4'd0);

  // reload after a core reset
  always_ff @(posedge core_unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_q <= 1'b1;
    end else if (shadow_copy) begin
      reload_q <= 1'b0;
    end
  end

  // shadow settings, the gate opens with reset_open for the asynchronous reset
  lfm_clock_gate u_shadow_gate (
    .clk       (core_unit_clk),
    .enable    (shadow_copy || reset_open),
    .test_mode (test_mode),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfm_enable   <= 1'b1;
      frame_width  <= 11'd1920;
      frame_height <= 11'd1536;
      line_period  <= 12'd2400;
      cfa_phase    <= 2'd0;
      smax_factor  <= 12'h100;
      smooth_shift <= 3'd2;
      gain_min     <= 16'h0400;
      gain_max     <= 16'h4000;
      black        <= {4{12'd0}};
      ratio        <= {4{16'h0100}};
      noise        <= {16{20'h01000}};
    end else begin
      lfm_enable   <= control_q;
      frame_width  <= frame_width_q;
      frame_height <= frame_height_q;
      line_period  <= line_period_q;
      cfa_phase    <= cfa_phase_q;
      smax_factor  <= smax_factor_q;
      smooth_shift <= smooth_shift_q;
      gain_min     <= gain_min_q;
      gain_max     <= gain_max_q;
      black        <= {black_q[3], black_q[2], black_q[1], black_q[0]};
      ratio        <= {ratio_q[3], ratio_q[2], ratio_q[1], ratio_q[0]};
      for (int i = 0; i < 16; i++) begin
        noise[20*i +: 20] <= noise_q[i];
      end
    end
  end

  // outputs
  assign s_axil_awready = write_accept_q;
  assign s_axil_wready  = write_accept_q;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_arready = read_accept_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = rresp_q;
  assign s_axil_rvalid  = rvalid_q;
  assign irq            = irq_q;
  assign bist_request   = bist_request_q;
  assign bist_done      = bist_done_q;
  assign bist_fail      = bist_fail_q;
  assign stats_valid    = stats_valid_seen;
  assign stats_bank     = stats_row[0];

endmodule
