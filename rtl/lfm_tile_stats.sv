module lfm_tile_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        est_valid,
  input  logic [20:0] est_result,
  input  logic [10:0] est_x,
  input  logic [10:0] est_y,

  input  logic [10:0] frame_width,
  input  logic [10:0] frame_height,
  input  logic [1:0]  cfa_phase,
  input  logic        bist_active,

  input  logic        stats_valid,
  input  logic        stats_bank,
  input  logic        stats_read_request,
  input  logic [8:0]  stats_read_index,
  output logic        stats_read_done,
  output logic [31:0] stats_read_data,
  output logic        stats_ready,
  output logic [7:0]  stats_tile_row,

  input  logic        bist_sram_enable,
  input  logic [1:0]  ts_bist_men,
  input  logic [1:0]  ts_bist_wen,
  input  logic [1:0]  ts_bist_ren,
  input  logic [8:0]  ts_bist_addr,
  input  logic [31:0] ts_bist_din,
  output logic [63:0] ts_dout
);

  // entry update
  typedef struct packed {
    logic        bank;
    logic [8:0]  address;
    logic        read;
    logic        finish;
    logic [22:0] sum;
    logic [3:0]  count;
  } update_t;

  // entry write, with the sum added in two halves over two clocks
  typedef struct packed {
    logic        bank;
    logic [8:0]  address;
    logic        finish;
    logic [5:0]  count;
    logic [11:0] high_base;
    logic [9:0]  high_sum;
    logic        carry;
    logic [12:0] low;
  } write_t;

  logic        reset_open;
  logic        unit_clk;
  logic        unit_enable;
  logic        even_clk;
  logic        odd_clk;
  logic        control_clk;
  logic        tile_row_clk;
  logic        issue_clk;
  logic        write_clk;
  logic        read_clk;

  logic        pixel_odd;
  logic        pixel_counted;
  logic        span_first;
  logic        span_end;
  logic        row_last;
  logic        row_finish;
  logic [1:0]  row_channel;
  logic [22:0] sum_base;
  logic [3:0]  count_base;
  logic [22:0] sum_next;
  logic [3:0]  count_next;

  logic [22:0] even_sum_q;
  logic [3:0]  even_count_q;
  logic [22:0] odd_sum_q;
  logic [3:0]  odd_count_q;

  update_t     even_update;
  update_t     odd_update;
  logic        pending_valid_q;
  logic        pending_finish_q;
  update_t     update0_q;
  logic [3:0]  update_valid_q;
  logic [1:0]  delay_pointer_q;
  update_t     delay_entry [3];
  update_t     update3;
  write_t      write_q;
  logic        write_valid_q;
  logic        write_tail_q;
  write_t      write_next;
  logic        ready_q;
  logic [7:0]  tile_row_q;

  logic [2:0]  read_valid_q;
  logic [2:0]  read_hit_q;
  logic [2:0]  read_bank_q;

  logic        update_read;
  logic        host_read;
  logic [1:0]  read_men;
  logic [8:0]  read_address [2];
  logic [1:0]  write_men;
  logic [31:0] bank_dout [2];
  logic [30:0] entry_base;
  logic [13:0] entry_low;
  logic [11:0] entry_high;

  // unit clock gate, kept open through the sram read and write latency and during bist
  // This gate, the gates below it that clock reset flops and the SRAM macro gates open through
  // reset_open while the reset lasts, because a simulation that starts with the reset low applies
  // the asynchronous reset only at a clock edge. The SRAM wrappers gate their own macros and
  // registers below this gate.
  always_ff @(posedge clk) begin
    reset_open <= !rst_n;
  end

  assign unit_enable = est_valid || pending_valid_q || (|update_valid_q) || write_valid_q || write_tail_q || ready_q
                    || stats_read_request || (|read_valid_q) || bist_active || reset_open;

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // span accumulation, a flagged pixel leaves its channel's sums unchanged
  assign pixel_odd     = est_x[0];
  assign pixel_counted = !est_result[20];
  assign span_first    = (est_x[3:1] == 3'd0);
  assign sum_base      = span_first ? 23'd0 : (pixel_odd ? odd_sum_q : even_sum_q);
  assign count_base    = span_first ? 4'd0 : (pixel_odd ? odd_count_q : even_count_q);
  assign sum_next      = sum_base + (pixel_counted ? {3'd0, est_result[19:0]} : 23'd0);
  assign count_next    = count_base + {3'd0, pixel_counted};

  lfm_clock_gate u_even_gate (
    .clk       (unit_clk),
    .enable    (est_valid && !pixel_odd && (pixel_counted || span_first)),
    .test_mode (test_mode),
    .gated_clk (even_clk)
  );

  lfm_clock_gate u_odd_gate (
    .clk       (unit_clk),
    .enable    (est_valid && pixel_odd && (pixel_counted || span_first)),
    .test_mode (test_mode),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_sum_q   <= sum_next;
    even_count_q <= count_next;
  end

  always_ff @(posedge odd_clk) begin
    odd_sum_q   <= sum_next;
    odd_count_q <= count_next;
  end

  // span end, both channels of the line
  // A span ends on an odd column, so its even sums are complete in the clock of the span end and
  // its odd sums in the clock after, when the next span has not yet written them.
  assign span_end    = est_valid && ((est_x[3:0] == 4'd15) || (est_x == frame_width - 11'd1));
  assign row_last    = (est_y[2:0] == 3'd7) || (est_y == frame_height - 11'd1);
  assign row_finish  = (est_x == frame_width - 11'd1) && row_last;
  assign row_channel = {est_y[0] ^ cfa_phase[1], cfa_phase[0]};

  assign even_update = '{
    bank:    est_y[3],
    address: {est_x[10:4], row_channel},
    read:    (est_y[2:1] != 2'd0),
    finish:  1'b0,
    sum:     even_sum_q,
    count:   even_count_q
  };

  assign odd_update = '{
    bank:    update0_q.bank,
    address: {update0_q.address[8:1], !update0_q.address[0]},
    read:    update0_q.read,
    finish:  pending_finish_q,
    sum:     odd_sum_q,
    count:   odd_count_q
  };

  lfm_clock_gate u_tile_row_gate (
    .clk       (unit_clk),
    .enable    (span_end && row_finish),
    .test_mode (test_mode),
    .gated_clk (tile_row_clk)
  );

  always_ff @(posedge tile_row_clk) begin
    tile_row_q <= est_y[10:3];
  end

  // update control
  lfm_clock_gate u_control_gate (
    .clk       (unit_clk),
    .enable    (span_end || pending_valid_q || (|update_valid_q) || write_valid_q || write_tail_q || ready_q || reset_open),
    .test_mode (test_mode),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q  <= 1'b0;
      pending_finish_q <= 1'b0;
      update_valid_q   <= 4'd0;
      delay_pointer_q  <= 2'd0;
      write_valid_q    <= 1'b0;
      write_tail_q     <= 1'b0;
      ready_q          <= 1'b0;
    end else begin
      pending_valid_q  <= span_end;
      pending_finish_q <= span_end && row_finish;
      update_valid_q   <= {update_valid_q[2:0], span_end || pending_valid_q};
      delay_pointer_q  <= (delay_pointer_q == 2'd2) ? 2'd0 : delay_pointer_q + 2'd1;
      write_valid_q    <= update_valid_q[3];
      write_tail_q     <= write_valid_q;
      ready_q          <= write_valid_q && write_q.finish && !bist_active;
    end
  end

  // update pipeline, the read data is back three clocks after issue
  lfm_clock_gate u_issue_gate (
    .clk       (unit_clk),
    .enable    (span_end || pending_valid_q),
    .test_mode (test_mode),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    update0_q <= span_end ? even_update : odd_update;
  end

  // The issued update waits in one of three entries written in turn. The pointer steps every
  // clock while updates are in flight, so the entry comes round again exactly at the read data.
  for (genvar i = 0; i < 3; i++) begin : g_delay
    logic    entry_clk;
    update_t entry;

    lfm_clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (update_valid_q[0] && (delay_pointer_q == 2'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= update0_q;
    end

    assign delay_entry[i] = entry;
  end

  assign update3 = delay_entry[delay_pointer_q];

  // host read pipeline
  lfm_clock_gate u_read_gate (
    .clk       (unit_clk),
    .enable    (stats_read_request || (|read_valid_q) || reset_open),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 3'd0;
      read_hit_q   <= 3'd0;
      read_bank_q  <= 3'd0;
    end else begin
      read_valid_q <= {read_valid_q[1:0], stats_read_request};
      read_hit_q   <= {read_hit_q[1:0], host_read};
      read_bank_q  <= {read_bank_q[1:0], stats_bank};
    end
  end

  assign update_read = update_valid_q[0] && update0_q.read;
  assign host_read   = stats_read_request && stats_valid && (stats_read_index < 9'd480);

  // port a reads, port b writes
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic rmw_read;

    assign rmw_read        = update_read && (update0_q.bank == 1'(b));
    assign read_men[b]     = !bist_active && (rmw_read || (host_read && stats_bank == 1'(b)));
    assign read_address[b] = rmw_read ? update0_q.address : stats_read_index;
    assign write_men[b]    = !bist_active && write_valid_q && (write_q.bank == 1'(b));
  end

  // entry read back, low half of the sum
  assign entry_base = update3.read ? bank_dout[update3.bank][30:0] : 31'd0;
  assign entry_low  = {1'b0, entry_base[12:0]} + {1'b0, update3.sum[12:0]};

  assign write_next = '{
    bank:      update3.bank,
    address:   update3.address,
    finish:    update3.finish,
    count:     entry_base[30:25] + {2'd0, update3.count},
    high_base: entry_base[24:13],
    high_sum:  update3.sum[22:13],
    carry:     entry_low[13],
    low:       entry_low[12:0]
  };

  lfm_clock_gate u_write_gate (
    .clk       (unit_clk),
    .enable    (update_valid_q[3]),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_q <= write_next;
  end

  // high half
  assign entry_high = write_q.high_base + {2'd0, write_q.high_sum} + {11'd0, write_q.carry};

  lfm_sram_tp512x32 u_ts0 (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .reset_open  (reset_open),
    .test_mode   (test_mode),
    .read_men    (read_men[0]),
    .read_addr   (read_address[0]),
    .write_men   (write_men[0]),
    .write_addr  (write_q.address),
    .write_data  ({1'b0, write_q.count, entry_high, write_q.low}),
    .bist_enable (bist_sram_enable),
    .bist_men    (ts_bist_men[0]),
    .bist_wen    (ts_bist_wen[0]),
    .bist_ren    (ts_bist_ren[0]),
    .bist_addr   (ts_bist_addr),
    .bist_din    (ts_bist_din),
    .dout        (bank_dout[0])
  );

  lfm_sram_tp512x32 u_ts1 (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .reset_open  (reset_open),
    .test_mode   (test_mode),
    .read_men    (read_men[1]),
    .read_addr   (read_address[1]),
    .write_men   (write_men[1]),
    .write_addr  (write_q.address),
    .write_data  ({1'b0, write_q.count, entry_high, write_q.low}),
    .bist_enable (bist_sram_enable),
    .bist_men    (ts_bist_men[1]),
    .bist_wen    (ts_bist_wen[1]),
    .bist_ren    (ts_bist_ren[1]),
    .bist_addr   (ts_bist_addr),
    .bist_din    (ts_bist_din),
    .dout        (bank_dout[1])
  );

  assign ts_dout         = {bank_dout[1], bank_dout[0]};
  assign stats_read_done = read_valid_q[2];
  assign stats_read_data = read_hit_q[2] ? bank_dout[read_bank_q[2]] : 32'd0;
  assign stats_ready     = ready_q;
  assign stats_tile_row  = tile_row_q;

endmodule
