module lfm_output #(
  parameter  int WINDOW_WIDTH = 5,
  localparam int HALF         = (WINDOW_WIDTH - 1) / 2,
  localparam int BALANCE      = 9 - HALF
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

  // bypass entry: frame start, line end, frame end, confidence, flag, value
  localparam int ENTRY_BITS = 27;

  // clocks from the last window pixel until the port register has cleared
  localparam logic [4:0] DRAIN = 5'(BALANCE + 18);

  logic                             unit_clk;
  logic [4:0]                       drain_count;
  logic [3:0]                       write_pointer;
  logic [ENTRY_BITS-1:0]            write_entry;
  logic [15:0]                      entry_valid;
  logic [15:0][ENTRY_BITS-1:0]      entry_data;

  logic                             read_valid;
  logic [ENTRY_BITS-1:0]            read_entry;
  logic                             read_flag;

  logic [BALANCE:1]                 balance_valid;
  logic [BALANCE:1]                 balance_enable;
  logic [BALANCE:1]                 balance_clk;
  logic [BALANCE:0][ENTRY_BITS-1:0] balance_data;

  logic                             format_valid;
  logic                             format_clk;
  logic [23:0]                      format_word;
  logic                             format_user;
  logic                             format_last;
  logic                             format_frame_end;
  logic                             port_clk;

  // The unit, entry and port gates also open during reset, because a simulation that starts with
  // the reset low applies the asynchronous reset only at a clock edge.
  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (win_valid || (drain_count != '0) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (win_valid) begin
      drain_count <= DRAIN;
    end else begin
      drain_count <= drain_count - 5'd1;
    end
  end

  // equal-length bypass, one entry written every open clock
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  assign write_entry = {win_frame_start, win_line_end, win_frame_end, win_centre[31:29], win_centre[20:0]};

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic entry_clk;
    logic valid_bit;
    logic [ENTRY_BITS-1:0] data;

    lfm_clock_gate u_gate (
      .clk       (unit_clk),
      .enable    ((write_pointer == 4'(entry)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_bit <= 1'b0;
      end else begin
        valid_bit <= win_valid;
      end
    end

    always_ff @(posedge entry_clk) begin
      data <= write_entry;
    end

    assign entry_valid[entry] = valid_bit;
    assign entry_data[entry]  = data;
  end

  // the oldest entry is read in the clock it is overwritten
  assign read_valid = entry_valid[write_pointer];
  assign read_entry = entry_data[write_pointer];
  assign read_flag  = read_entry[20];

  // balance stages, the first one takes the matched gain
  assign balance_enable = BALANCE'({balance_valid, read_valid});

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      balance_valid <= '0;
      format_valid  <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else begin
      balance_valid <= balance_enable;
      format_valid  <= balance_valid[BALANCE];
      m_axis_tvalid <= format_valid;
    end
  end

  assign balance_data[0] = read_flag ? {read_entry[26:20], gain_value} : read_entry;

  for (genvar stage = 1; stage <= BALANCE; stage++) begin : g_balance
    logic [ENTRY_BITS-1:0] data;

    lfm_clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (balance_enable[stage]),
      .test_mode (test_mode),
      .gated_clk (balance_clk[stage])
    );

    always_ff @(posedge balance_clk[stage]) begin
      data <= balance_data[stage - 1];
    end

    assign balance_data[stage] = data;
  end

  // format
  lfm_clock_gate u_format_gate (
    .clk       (unit_clk),
    .enable    (balance_valid[BALANCE]),
    .test_mode (test_mode),
    .gated_clk (format_clk)
  );

  always_ff @(posedge format_clk) begin
    format_user      <= balance_data[BALANCE][26];
    format_last      <= balance_data[BALANCE][25];
    format_frame_end <= balance_data[BALANCE][24];
    format_word      <= balance_data[BALANCE][23:0];
  end

  // port register, zero while not valid
  lfm_clock_gate u_port_gate (
    .clk       (unit_clk),
    .enable    (format_valid || m_axis_tvalid || !rst_n),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      frame_done   <= 1'b0;
    end else if (format_valid) begin
      m_axis_tdata <= format_word;
      m_axis_tuser <= format_user;
      m_axis_tlast <= format_last;
      frame_done   <= format_frame_end;
    end else begin
      m_axis_tdata <= '0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      frame_done   <= 1'b0;
    end
  end

  matched_gain_present : assert property (@(posedge clk) disable iff (!rst_n) (read_valid && read_flag) |-> gain_valid);

endmodule
