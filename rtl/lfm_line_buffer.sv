module lfm_line_buffer #(
  parameter  int WINDOW_WIDTH = 5,
  localparam int HALF         = (WINDOW_WIDTH - 1) / 2,
  localparam int REACH        = 2 * (HALF / 2),
  localparam int HISTORY      = REACH / 2 + 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [10:0]  frame_width,
  input  logic         bist_active,

  input  logic         row_run,
  input  logic [11:0]  row_phase,
  input  logic [1:0]   row_line,
  input  logic         row_upper,

  input  logic         est_valid,
  input  logic [10:0]  est_x,
  input  logic [1:0]   est_line,
  input  logic [31:0]  est_result,

  input  logic         bist_sram_enable,
  input  logic [7:0]   lb_bist_men,
  input  logic [7:0]   lb_bist_wen,
  input  logic [7:0]   lb_bist_ren,
  input  logic [8:0]   lb_bist_addr,
  input  logic [63:0]  lb_bist_din,

  output logic [511:0] lb_dout,
  output logic [127:0] line_stream,
  output logic         neighbor_write
);

  logic         unit_clk;
  logic         even_clk;
  logic         odd_clk;

  logic [31:0]  write_even;
  logic [31:0]  write_odd;
  logic [63:0]  write_word;
  logic         write_a;
  logic         write_b;
  logic [8:0]   write_address;
  logic [1:0]   write_line;

  logic [1:0]   centre_line;
  logic [11:0]  width;
  logic         centre_read_a;
  logic         centre_read_b;
  logic [8:0]   centre_address;
  logic [8:0]   upper_address;
  logic         upper_slot;
  logic         side;
  logic [63:0]  centre_dout [2];
  logic [1:0]   centre_flags;
  logic         flag_other;
  logic [HISTORY-1:0] flag_history;
  logic         history_shift;
  logic         need;
  logic [1:0]   need_pipe;
  logic         row_begin;

  logic [7:0]   read_centre;
  logic [7:0]   read_upper;
  logic [7:0]   write;
  logic [7:0]   read_late;
  logic [7:0]   read_drain;
  logic [7:0]   write_drain;
  logic [7:0]   sram_open;
  logic [7:0]   sram_clk;
  logic [7:0]   sram_men;
  logic [7:0]   sram_wen;
  logic [7:0]   sram_ren;
  logic [8:0]   sram_address [8];
  logic [63:0]  sram_dout [8];
  logic [1:0]   stream_column [4];

  // unit gate
  // This gate and the SRAM gates also open during reset, because a simulation that starts with the
  // reset low applies the asynchronous reset only at a clock edge.
  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (row_run || est_valid || write_a || write_b || (write_drain != 8'd0) || bist_active || !rst_n),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // write packing
  lfm_clock_gate u_even_gate (
    .clk       (unit_clk),
    .enable    (est_valid && !est_x[0]),
    .test_mode (test_mode),
    .gated_clk (even_clk)
  );

  lfm_clock_gate u_odd_gate (
    .clk       (unit_clk),
    .enable    (est_valid && est_x[0]),
    .test_mode (test_mode),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    write_even <= est_result;
  end

  always_ff @(posedge odd_clk) begin
    write_odd <= est_result;
  end

  assign write_word = {write_odd, write_even};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_a     <= 1'b0;
      write_b     <= 1'b0;
      read_late   <= 8'd0;
      read_drain  <= 8'd0;
      write_drain <= 8'd0;
    end else begin
      write_a     <= est_valid && (est_x[1:0] == 2'd1);
      write_b     <= est_valid && (est_x[1:0] == 2'd3);
      read_late   <= read_centre | read_upper;
      read_drain  <= read_late;
      write_drain <= write;
    end
  end

  always_ff @(posedge odd_clk) begin
    write_address <= est_x[10:2];
    write_line    <= est_line;
  end

  // read schedule
  // centre row: word j at phase 2j, and both words of group 0 at phase 2
  // upper row: word j at phase 2j + 7, only where needed
  assign centre_line    = row_line + 2'd2;
  assign width          = {1'b0, frame_width};
  assign centre_read_b  = row_run && (row_phase[1:0] == 2'd2) && (row_phase < width);
  assign centre_read_a  = row_run && (row_phase < width) &&
                          ((row_phase[1:0] == 2'd0) || ((row_phase[1:0] == 2'd2) && (row_phase[11:2] == 10'd0)));
  assign centre_address = row_phase[10:2];
  assign upper_address  = row_phase[10:2] - (row_phase[1] ? 9'd1 : 9'd2);
  assign upper_slot     = row_run && row_phase[0] && (row_phase >= 12'd7) && (row_phase < width + 12'd6);
  assign side           = !row_phase[1];

  // centre flags
  always_comb begin
    centre_dout[0] = sram_dout[2 * centre_line];
    centre_dout[1] = sram_dout[2 * centre_line + 1];
  end

  assign centre_flags[0] = centre_dout[0][20] || centre_dout[0][52];
  assign centre_flags[1] = centre_dout[1][20] || centre_dout[1][52];
  assign flag_other      = centre_flags[!side] && (row_phase <= width + 12'd3);

  // a word is needed when a flagged centre pixel lies within REACH columns of it
  // at phase 2j + 7 the history holds words j and below, the SRAM outputs words j + 1 and j + 2
  generate
    if (REACH == 4) begin : g_reach4
      logic flag_same;
      assign flag_same = centre_flags[side] && (row_phase <= width + 12'd1);
      assign need      = (flag_history != '0) || flag_other || flag_same;
    end else if (REACH == 2) begin : g_reach2
      assign need = (flag_history != '0) || flag_other;
    end else begin : g_reach0
      assign need = flag_history[0];
    end
  endgenerate

  assign row_begin     = row_run && (row_phase == 12'd2);
  assign history_shift = row_run && !row_phase[0] && (row_phase >= 12'd6);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_history <= '0;
      need_pipe    <= 2'd0;
    end else if (row_begin) begin
      flag_history <= '0;
      need_pipe    <= 2'd0;
    end else begin
      if (history_shift) begin
        flag_history <= HISTORY'({flag_history, centre_flags[side] && (row_phase <= width + 12'd4)});
      end
      if (row_run && row_phase[0] && (row_phase >= 12'd7)) begin
        need_pipe <= {need_pipe[0], upper_slot && need};
      end
    end
  end

  assign neighbor_write = need_pipe[1];

  // requests, a write wins over a read of the same SRAM
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_centre[i] = (centre_line == 2'(i / 2)) && ((i % 2 == 0) ? centre_read_a : centre_read_b);
      read_upper[i]  = (row_line == 2'(i / 2)) && upper_slot && (side == 1'(i % 2)) && need && row_upper;
      write[i]       = (write_line == 2'(i / 2)) && ((i % 2 == 0) ? write_a : write_b);
      sram_men[i]    = !bist_active && (read_centre[i] || read_upper[i] || write[i]);
      sram_wen[i]    = write[i];
      sram_ren[i]    = !write[i];
      if (write[i]) begin
        sram_address[i] = write_address;
      end else if (read_centre[i]) begin
        sram_address[i] = centre_address;
      end else begin
        sram_address[i] = upper_address;
      end
    end
  end

  // each SRAM is clocked for its own accesses: a read needs two more edges to reach the
  // wrapper output register, a write one more edge so that the wrapper enable returns low
  assign sram_open = {8{bist_active || !rst_n}} | read_centre | read_upper | write | read_late | read_drain | write_drain;

  generate
    for (genvar i = 0; i < 8; i++) begin : g_sram_gate
      lfm_clock_gate u_gate (
        .clk       (unit_clk),
        .enable    (sram_open[i]),
        .test_mode (test_mode),
        .gated_clk (sram_clk[i])
      );
    end
  endgenerate

  lfm_sram_sp512x64 u_lb0a (
    .clk         (sram_clk[0]),
    .rst_n       (rst_n),
    .men         (sram_men[0]),
    .wen         (sram_wen[0]),
    .ren         (sram_ren[0]),
    .addr        (sram_address[0]),
    .din         (write_word),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[0]),
    .bist_wen    (lb_bist_wen[0]),
    .bist_ren    (lb_bist_ren[0]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[0])
  );

  lfm_sram_sp512x64 u_lb0b (
    .clk         (sram_clk[1]),
    .rst_n       (rst_n),
    .men         (sram_men[1]),
    .wen         (sram_wen[1]),
    .ren         (sram_ren[1]),
    .addr        (sram_address[1]),
    .din         (write_word),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[1]),
    .bist_wen    (lb_bist_wen[1]),
    .bist_ren    (lb_bist_ren[1]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[1])
  );

  lfm_sram_sp512x64 u_lb1a (
    .clk         (sram_clk[2]),
    .rst_n       (rst_n),
    .men         (sram_men[2]),
    .wen         (sram_wen[2]),
    .ren         (sram_ren[2]),
    .addr        (sram_address[2]),
    .din         (write_word),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[2]),
    .bist_wen    (lb_bist_wen[2]),
    .bist_ren    (lb_bist_ren[2]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[2])
  );

  lfm_sram_sp512x64 u_lb1b (
    .clk         (sram_clk[3]),
    .rst_n       (rst_n),
    .men         (sram_men[3]),
    .wen         (sram_wen[3]),
    .ren         (sram_ren[3]),
    .addr        (sram_address[3]),
    .din         (write_word),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[3]),
    .bist_wen    (lb_bist_wen[3]),
    .bist_ren    (lb_bist_ren[3]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[3])
  );

  lfm_sram_sp512x64 u_lb2a (
    .clk         (sram_clk[4]),
    .rst_n       (rst_n),
    .men         (sram_men[4]),
    .wen         (sram_wen[4]),
    .ren         (sram_ren[4]),
    .addr        (sram_address[4]),
    .din         (write_word),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[4]),
    .bist_wen    (lb_bist_wen[4]),
    .bist_ren    (lb_bist_ren[4]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[4])
  );

  lfm_sram_sp512x64 u_lb2b (
    .clk         (sram_clk[5]),
    .rst_n       (rst_n),
    .men         (sram_men[5]),
    .wen         (sram_wen[5]),
    .ren         (sram_ren[5]),
    .addr        (sram_address[5]),
    .din         (write_word),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[5]),
    .bist_wen    (lb_bist_wen[5]),
    .bist_ren    (lb_bist_ren[5]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[5])
  );

  lfm_sram_sp512x64 u_lb3a (
    .clk         (sram_clk[6]),
    .rst_n       (rst_n),
    .men         (sram_men[6]),
    .wen         (sram_wen[6]),
    .ren         (sram_ren[6]),
    .addr        (sram_address[6]),
    .din         (write_word),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[6]),
    .bist_wen    (lb_bist_wen[6]),
    .bist_ren    (lb_bist_ren[6]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[6])
  );

  lfm_sram_sp512x64 u_lb3b (
    .clk         (sram_clk[7]),
    .rst_n       (rst_n),
    .men         (sram_men[7]),
    .wen         (sram_wen[7]),
    .ren         (sram_ren[7]),
    .addr        (sram_address[7]),
    .din         (write_word),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[7]),
    .bist_wen    (lb_bist_wen[7]),
    .bist_ren    (lb_bist_ren[7]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[7])
  );

  // unpacking next to each SRAM pair
  // the centre line takes column phase - 5, the upper line column phase - 10
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      stream_column[l] = (centre_line == 2'(l)) ? row_phase[1:0] + 2'd3 : row_phase[1:0] + 2'd2;
      case (stream_column[l])
        2'd0:    line_stream[32*l +: 32] = sram_dout[2*l][31:0];
        2'd1:    line_stream[32*l +: 32] = sram_dout[2*l][63:32];
        2'd2:    line_stream[32*l +: 32] = sram_dout[2*l+1][31:0];
        default: line_stream[32*l +: 32] = sram_dout[2*l+1][63:32];
      endcase
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lb_dout[64*i +: 64] = sram_dout[i];
    end
  end

endmodule
