module lfm_line_buffer #(
  parameter int WINDOW_WIDTH = 3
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

  logic         reset_open;
  logic         unit_clk;
  logic         slot_clk;
  logic         role_clk;
  logic         address_clk;
  logic         history_clk;

  logic [11:0]  width;
  logic         centre_a_next;
  logic         centre_b_next;
  logic         upper_a_next;
  logic         upper_b_next;
  logic         centre_a_slot;
  logic         centre_b_slot;
  logic         upper_a_slot;
  logic         upper_b_slot;
  logic [8:0]   centre_address;
  logic [8:0]   upper_address;
  logic         row_complete;

  logic [3:0]   centre_role;
  logic [3:0]   upper_role;

  logic [7:0]   word_flag;
  logic         centre_flag;
  logic         flag_word;
  logic [1:0]   need_pipe;

  logic [7:0]   centre_read;
  logic [7:0]   upper_read;
  logic [7:0]   prefetch;
  logic [7:0]   write;
  logic [7:0]   request;
  logic [3:0]   pair_write;
  logic [3:0]   pair_prefetch;
  logic [3:0]   pair_request;
  logic [3:0]   pair_busy;
  logic [7:0]   low_load;
  logic [7:0]   high_load;
  logic [8:0]   address_next [4];

  logic [7:0]   sram_men;
  logic [7:0]   sram_wen;
  logic [7:0]   read_late;
  logic [7:0]   read_drain;
  logic [7:0]   write_drain;
  logic [3:0]   pair_address_clk;
  logic [3:0]   request_clk;
  logic [7:0]   low_clk;
  logic [7:0]   high_clk;
  logic [8:0]   pair_address [4];
  logic [63:0]  write_data [8];
  logic [63:0]  sram_dout [8];
  logic [1:0]   stream_column [4];
  logic [3:0]   stream_used;
  logic [31:0]  stream_word [4];
  logic [31:0]  pair_result [4];

  // The request register takes the clock in which a wider window would need the flags of the next
  // centre word, so this read schedule holds for W = 3 only.
  window_width_supported : assert property (@(posedge clk) WINDOW_WIDTH == 3);

  // unit gate
  // The SRAM wrappers are clocked from this gate. After a request a read needs two more edges to
  // reach the wrapper output register, and a write one more edge so that the wrapper enable returns
  // low. This gate, the gates of reset flops below it and the SRAM macro gates open through
  // reset_open while the reset lasts, because a simulation that starts with the reset low applies
  // the asynchronous reset only at a clock edge.
  always_ff @(posedge clk) begin
    reset_open <= !rst_n;
  end

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (row_run || est_valid || row_complete || (sram_men != 8'd0) || (read_late != 8'd0) ||
                (read_drain != 8'd0) || (write_drain != 8'd0) || bist_active || reset_open),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // slot decode for the next clock
  // the SRAM sees each request one clock after its slot
  // centre row: word 2i in the slot at phase 4i, word 2i + 1 at phase 4i + 2, group 0 read ahead
  // upper row: word j at phase 2j + 6, only where needed
  assign width         = {1'b0, frame_width};
  assign centre_a_next = row_run && (row_phase[1:0] == 2'd3) && (row_phase <= width - 12'd3);
  assign centre_b_next = row_run && (row_phase[1:0] == 2'd1) && (row_phase >= 12'd5) && (row_phase <= width - 12'd3);
  assign upper_a_next  = row_run && (row_phase[1:0] == 2'd1) && (row_phase >= 12'd5) && (row_phase <= width + 12'd3);
  assign upper_b_next  = row_run && (row_phase[1:0] == 2'd3) && (row_phase >= 12'd7) && (row_phase <= width + 12'd3);

  // Every register of this unit sits below a stage gate, so the tree needs no delay buffers below
  // the unit gate to match registers clocked directly from it.
  lfm_clock_gate u_slot_gate (
    .clk       (unit_clk),
    .enable    (row_run || est_valid || centre_a_slot || centre_b_slot || upper_a_slot || upper_b_slot ||
                row_complete || reset_open),
    .test_mode (test_mode),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_a_slot <= 1'b0;
      centre_b_slot <= 1'b0;
      upper_a_slot  <= 1'b0;
      upper_b_slot  <= 1'b0;
      row_complete  <= 1'b0;
    end else begin
      centre_a_slot <= centre_a_next;
      centre_b_slot <= centre_b_next;
      upper_a_slot  <= upper_a_next;
      upper_b_slot  <= upper_b_next;
      row_complete  <= est_valid && (est_x == frame_width - 11'd1);
    end
  end

  lfm_clock_gate u_address_gate (
    .clk       (unit_clk),
    .enable    (centre_a_next || centre_b_next || upper_a_next || upper_b_next),
    .test_mode (test_mode),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    centre_address <= row_phase[10:2] + {8'd0, row_phase[1]};
    upper_address  <= row_phase[10:2] - 9'd1;
  end

  // line roles, one copy for each pair
  lfm_clock_gate u_role_gate (
    .clk       (unit_clk),
    .enable    (row_run && (row_phase == 12'd2)),
    .test_mode (test_mode),
    .gated_clk (role_clk)
  );

  always_ff @(posedge role_clk) begin
    for (int l = 0; l < 4; l++) begin
      centre_role[l] <= row_line + 2'd2 == 2'(l);
      upper_role[l]  <= row_upper && (row_line == 2'(l));
    end
  end

  // centre flags
  // at odd phase 2j + 5 the centre SRAMs hold word j, the flag is used at 2j + 6 and 2j + 7
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_flag[i] = sram_dout[i][20] || sram_dout[i][52];
    end
    centre_flag = 1'b0;
    for (int l = 0; l < 4; l++) begin
      centre_flag = centre_flag || (centre_role[l] && word_flag[2 * l + int'(row_phase[1])]);
    end
  end

  lfm_clock_gate u_history_gate (
    .clk       (unit_clk),
    .enable    ((row_run && row_phase[0]) || reset_open),
    .test_mode (test_mode),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    flag_word <= centre_flag;
  end

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      need_pipe <= 2'd0;
    end else begin
      need_pipe <= {need_pipe[0], flag_word && (row_phase >= 12'd7) && (row_phase <= width + 12'd5)};
    end
  end

  assign neighbor_write = need_pipe[1];

  // requests, decoded one clock ahead of the SRAM
  // group 0 of a line is read back as soon as the line is written, and waits in the SRAM outputs
  // until the line becomes the centre row
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      centre_read[i] = centre_role[i / 2] && ((i % 2 == 0) ? centre_a_slot : centre_b_slot);
      upper_read[i]  = upper_role[i / 2] && flag_word && ((i % 2 == 0) ? upper_a_slot : upper_b_slot);
      prefetch[i]    = row_complete && (est_line == 2'(i / 2));
      write[i]       = est_valid && (est_line == 2'(i / 2)) && (est_x[1:0] == ((i % 2 == 0) ? 2'd1 : 2'd3));
      request[i]     = !bist_active && (centre_read[i] || upper_read[i] || prefetch[i] || write[i]);
    end
    for (int i = 0; i < 8; i++) begin
      low_load[i]  = est_valid && (est_line == 2'(i / 2)) && (est_x[1:0] == ((i % 2 == 0) ? 2'd0 : 2'd2));
      high_load[i] = write[i];
    end
    for (int l = 0; l < 4; l++) begin
      pair_result[l]   = (est_valid && (est_line == 2'(l))) ? est_result : '0;
      pair_write[l]    = est_valid && (est_line == 2'(l)) && est_x[0];
      pair_prefetch[l] = prefetch[2 * l];
      pair_request[l]  = request[2 * l] || request[2 * l + 1];
      pair_busy[l]     = (request[2 * l +: 2] != 2'd0) || (write[2 * l +: 2] != 2'd0) ||
                         (sram_men[2 * l +: 2] != 2'd0) || (read_late[2 * l +: 2] != 2'd0) ||
                         (read_drain[2 * l +: 2] != 2'd0) || (write_drain[2 * l +: 2] != 2'd0);
      if (pair_write[l]) begin
        address_next[l] = est_x[10:2];
      end else if (pair_prefetch[l]) begin
        address_next[l] = 9'd0;
      end else if (centre_role[l]) begin
        address_next[l] = centre_address;
      end else begin
        address_next[l] = upper_address;
      end
    end
  end

  // request registers and address next to each pair
  // a pair's request registers are clocked only while it has an access in flight
  generate
    for (genvar l = 0; l < 4; l++) begin : g_pair
      lfm_clock_gate u_request_gate (
        .clk       (unit_clk),
        .enable    (pair_busy[l] || reset_open),
        .test_mode (test_mode),
        .gated_clk (request_clk[l])
      );

      lfm_clock_gate u_address_gate (
        .clk       (unit_clk),
        .enable    (pair_request[l]),
        .test_mode (test_mode),
        .gated_clk (pair_address_clk[l])
      );

      logic [1:0] men;
      logic [1:0] wen;
      logic [1:0] late;
      logic [1:0] drain;
      logic [1:0] written;
      logic [8:0] address;

      always_ff @(posedge request_clk[l] or negedge rst_n) begin
        if (!rst_n) begin
          men     <= 2'd0;
          wen     <= 2'd0;
          late    <= 2'd0;
          drain   <= 2'd0;
          written <= 2'd0;
        end else begin
          men     <= request[2 * l +: 2];
          wen     <= write[2 * l +: 2];
          late    <= men & ~wen;
          drain   <= late;
          written <= men & wen;
        end
      end

      always_ff @(posedge pair_address_clk[l]) begin
        address <= address_next[l];
      end

      assign sram_men[2 * l +: 2]    = men;
      assign sram_wen[2 * l +: 2]    = wen;
      assign read_late[2 * l +: 2]   = late;
      assign read_drain[2 * l +: 2]  = drain;
      assign write_drain[2 * l +: 2] = written;
      assign pair_address[l]         = address;
    end

    // write data, one word register for each SRAM
    // the estimator result reaches only the pair of the line being written
    // The high half loads in the clock of the request and both halves hold for the two clocks
    // until the macro takes the write, so the wrapper passes them to the macro unregistered.
    // A frame start in the clock after an even-word request reloads the low half before the
    // macro takes it. That word belongs to a row with a fault, whose output is not specified.
    for (genvar i = 0; i < 8; i++) begin : g_word
      lfm_clock_gate u_low_gate (
        .clk       (unit_clk),
        .enable    (low_load[i]),
        .test_mode (test_mode),
        .gated_clk (low_clk[i])
      );

      lfm_clock_gate u_high_gate (
        .clk       (unit_clk),
        .enable    (high_load[i]),
        .test_mode (test_mode),
        .gated_clk (high_clk[i])
      );

      logic [31:0] low;
      logic [31:0] high;

      always_ff @(posedge low_clk[i]) begin
        low <= pair_result[i / 2];
      end

      always_ff @(posedge high_clk[i]) begin
        high <= pair_result[i / 2];
      end

      assign write_data[i] = {high, low};
    end
  endgenerate

  lfm_sram_sp512x64 u_lb0a (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .reset_open  (reset_open),
    .test_mode   (test_mode),
    .men         (sram_men[0]),
    .wen         (sram_wen[0]),
    .ren         (!sram_wen[0]),
    .addr        (pair_address[0]),
    .din         (write_data[0]),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[0]),
    .bist_wen    (lb_bist_wen[0]),
    .bist_ren    (lb_bist_ren[0]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[0])
  );

  lfm_sram_sp512x64 u_lb0b (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .reset_open  (reset_open),
    .test_mode   (test_mode),
    .men         (sram_men[1]),
    .wen         (sram_wen[1]),
    .ren         (!sram_wen[1]),
    .addr        (pair_address[0]),
    .din         (write_data[1]),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[1]),
    .bist_wen    (lb_bist_wen[1]),
    .bist_ren    (lb_bist_ren[1]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[1])
  );

  lfm_sram_sp512x64 u_lb1a (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .reset_open  (reset_open),
    .test_mode   (test_mode),
    .men         (sram_men[2]),
    .wen         (sram_wen[2]),
    .ren         (!sram_wen[2]),
    .addr        (pair_address[1]),
    .din         (write_data[2]),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[2]),
    .bist_wen    (lb_bist_wen[2]),
    .bist_ren    (lb_bist_ren[2]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[2])
  );

  lfm_sram_sp512x64 u_lb1b (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .reset_open  (reset_open),
    .test_mode   (test_mode),
    .men         (sram_men[3]),
    .wen         (sram_wen[3]),
    .ren         (!sram_wen[3]),
    .addr        (pair_address[1]),
    .din         (write_data[3]),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[3]),
    .bist_wen    (lb_bist_wen[3]),
    .bist_ren    (lb_bist_ren[3]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[3])
  );

  lfm_sram_sp512x64 u_lb2a (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .reset_open  (reset_open),
    .test_mode   (test_mode),
    .men         (sram_men[4]),
    .wen         (sram_wen[4]),
    .ren         (!sram_wen[4]),
    .addr        (pair_address[2]),
    .din         (write_data[4]),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[4]),
    .bist_wen    (lb_bist_wen[4]),
    .bist_ren    (lb_bist_ren[4]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[4])
  );

  lfm_sram_sp512x64 u_lb2b (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .reset_open  (reset_open),
    .test_mode   (test_mode),
    .men         (sram_men[5]),
    .wen         (sram_wen[5]),
    .ren         (!sram_wen[5]),
    .addr        (pair_address[2]),
    .din         (write_data[5]),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[5]),
    .bist_wen    (lb_bist_wen[5]),
    .bist_ren    (lb_bist_ren[5]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[5])
  );

  lfm_sram_sp512x64 u_lb3a (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .reset_open  (reset_open),
    .test_mode   (test_mode),
    .men         (sram_men[6]),
    .wen         (sram_wen[6]),
    .ren         (!sram_wen[6]),
    .addr        (pair_address[3]),
    .din         (write_data[6]),
    .bist_enable (bist_sram_enable),
    .bist_men    (lb_bist_men[6]),
    .bist_wen    (lb_bist_wen[6]),
    .bist_ren    (lb_bist_ren[6]),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .dout        (sram_dout[6])
  );

  lfm_sram_sp512x64 u_lb3b (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .reset_open  (reset_open),
    .test_mode   (test_mode),
    .men         (sram_men[7]),
    .wen         (sram_wen[7]),
    .ren         (!sram_wen[7]),
    .addr        (pair_address[3]),
    .din         (write_data[7]),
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
  // The window reads the upper line only while it writes neighbors, and the other two lines never,
  // so their streams are held at zero on their way to the spine.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      stream_column[l] = centre_role[l] ? row_phase[1:0] + 2'd3 : row_phase[1:0] + 2'd2;
      stream_used[l]   = centre_role[l] || (upper_role[l] && need_pipe[1]);
      case (stream_column[l])
        2'd0:    stream_word[l] = sram_dout[2*l][31:0];
        2'd1:    stream_word[l] = sram_dout[2*l][63:32];
        2'd2:    stream_word[l] = sram_dout[2*l+1][31:0];
        default: stream_word[l] = sram_dout[2*l+1][63:32];
      endcase
      line_stream[32*l +: 32] = stream_used[l] ? stream_word[l] : '0;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lb_dout[64*i +: 64] = sram_dout[i];
    end
  end

endmodule
