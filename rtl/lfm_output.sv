module lfm_output #(
  parameter  int WINDOW_WIDTH = 5,
  localparam int HALF         = (WINDOW_WIDTH - 1) / 2,
  localparam int DEPTH        = 26 - HALF
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        win_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] win_centre,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        win_line_end,
  input  logic        win_frame_start,
  input  logic        win_frame_end,

  input  logic        gain_valid,
  input  logic [19:0] gain_value,

  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        frame_done
);

  // gain match latency
  localparam int MATCH = 16;

  // The write entry and the gain entry are DEPTH - MATCH apart or more, so with banks of five they
  // never share a bank.
  localparam int BANK  = 5;
  localparam int BANKS = (DEPTH + BANK - 1) / BANK;

  localparam logic [4:0] LAST  = 5'(DEPTH - 1);
  localparam logic [4:0] DRAIN = 5'(DEPTH + 1);

  typedef struct packed {
    logic       frame_start;
    logic       line_end;
    logic       frame_end;
    logic [2:0] confidence;
    logic       flag;
  } control_t;

  logic                   reset_open;
  logic                   unit_clk;
  logic                   count_clk;
  logic                   port_clk;
  logic [4:0]             drain_count;
  logic [4:0]             pointer;

  logic [DEPTH-1:0]       write_hit;
  logic [DEPTH-1:0]       gain_hit;
  logic [BANKS-1:0]       write_bank;
  logic [BANKS-1:0]       gain_bank;
  control_t               write_control;
  logic [BANKS-1:0]       bank_valid;
  control_t [BANKS-1:0]   bank_control;
  logic [BANKS-1:0][19:0] bank_value;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_flag;
  control_t [DEPTH-1:0]   entry_control;
  logic [DEPTH-1:0][19:0] entry_value;
  logic                   read_valid;
  control_t               read_control;
  logic [19:0]            read_value;

  // The unit and port gates and the entry gates open through reset_open while the reset lasts,
  // because a simulation that starts with the reset low applies the asynchronous reset only at a
  // clock edge. They stay open for one clock after the reset, so the drain count steps only while
  // it runs.
  always_ff @(posedge clk) begin
    reset_open <= !rst_n;
  end

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (win_valid || (drain_count != '0) || reset_open),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // The counters and the port valid take a stage gate of their own, so that no register hangs
  // directly below the unit gate and the tree needs no delay buffers there to match them.
  lfm_clock_gate u_count_gate (
    .clk       (unit_clk),
    .enable    (win_valid || (drain_count != '0) || reset_open),
    .test_mode (test_mode),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (win_valid) begin
      drain_count <= DRAIN;
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  // equal-length delay, one entry written every open clock and read DEPTH clocks later
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pointer == LAST) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 5'd1;
    end
  end

  always_comb begin
    write_bank = '0;
    gain_bank  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      write_hit[i]         = pointer == 5'(i);
      gain_hit[i]          = pointer == 5'((i + MATCH) % DEPTH);
      write_bank[i / BANK] = write_bank[i / BANK] || write_hit[i];
      gain_bank[i / BANK]  = gain_bank[i / BANK] || gain_hit[i];
    end
  end

  // write data reaches only the banks being written, which keeps the other entries' inputs quiet
  assign write_control = '{
    frame_start: win_frame_start,
    line_end:    win_line_end,
    frame_end:   win_frame_end,
    confidence:  win_centre[31:29],
    flag:        win_centre[20]
  };

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b]   = write_bank[b] && win_valid;
      bank_control[b] = write_bank[b] ? write_control : '0;
      if (gain_bank[b]) begin
        bank_value[b] = gain_value;
      end else if (write_bank[b]) begin
        bank_value[b] = win_centre[19:0];
      end else begin
        bank_value[b] = '0;
      end
    end
  end

  // The control part of an entry is written in every open clock. Its value part takes the window
  // value of an unflagged pixel, or the matched gain of a flagged one MATCH clocks later.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        control_clk;
    logic        value_clk;
    logic        valid;
    control_t    control;
    logic [19:0] value;

    lfm_clock_gate u_control_gate (
      .clk       (unit_clk),
      .enable    (write_hit[entry] || reset_open),
      .test_mode (test_mode),
      .gated_clk (control_clk)
    );

    lfm_clock_gate u_value_gate (
      .clk       (unit_clk),
      .enable    ((write_hit[entry] && win_valid && !win_centre[20]) || (gain_hit[entry] && gain_valid)),
      .test_mode (test_mode),
      .gated_clk (value_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= bank_valid[entry / BANK];
      end
    end

    always_ff @(posedge control_clk) begin
      control <= bank_control[entry / BANK];
    end

    always_ff @(posedge value_clk) begin
      value <= bank_value[entry / BANK];
    end

    assign entry_valid[entry]   = valid;
    assign entry_control[entry] = control;
    assign entry_flag[entry]    = control.flag;
    assign entry_value[entry]   = value;
  end

  // the oldest entry is read in the clock it is overwritten
  always_comb begin
    read_valid   = 1'b0;
    read_control = '0;
    read_value   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_valid   = read_valid || (write_hit[i] && entry_valid[i]);
      read_control = read_control | (write_hit[i] ? entry_control[i] : '0);
      read_value   = read_value | (write_hit[i] ? entry_value[i] : '0);
    end
  end

  // port register, zero while not valid
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= read_valid;
    end
  end

  lfm_clock_gate u_port_gate (
    .clk       (unit_clk),
    .enable    (read_valid || m_axis_tvalid || reset_open),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      frame_done   <= 1'b0;
    end else if (read_valid) begin
      m_axis_tdata <= {read_control.confidence, read_control.flag, read_value};
      m_axis_tuser <= read_control.frame_start;
      m_axis_tlast <= read_control.line_end;
      frame_done   <= read_control.frame_end;
    end else begin
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      frame_done   <= 1'b0;
    end
  end

  // every flagged entry takes a matched gain, and only those
  logic gain_flagged;

  assign gain_flagged = (gain_hit & entry_valid & entry_flag) != '0;

  matched_gain_present : assert property (@(posedge clk) disable iff (!rst_n) gain_valid == gain_flagged);

endmodule
