module lfm_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         bist_request,
  input  logic [511:0] lb_dout,
  input  logic [63:0]  ts_dout,

  output logic         bist_active,
  output logic         bist_sram_enable,
  output logic [7:0]   lb_bist_men,
  output logic [7:0]   lb_bist_wen,
  output logic [7:0]   lb_bist_ren,
  output logic [8:0]   lb_bist_addr,
  output logic [63:0]  lb_bist_din,
  output logic [1:0]   ts_bist_men,
  output logic [1:0]   ts_bist_wen,
  output logic [1:0]   ts_bist_ren,
  output logic [8:0]   ts_bist_addr,
  output logic [31:0]  ts_bist_din,
  output logic [9:0]   bist_fail_bits,
  output logic         bist_done,
  output logic         bist_busy
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    ARM,
    RUN,
    DRAIN,
    DONE,
    LEAVE,
    SETTLE
  } state_t;

  state_t      state_q;
  logic [1:0]  wait_q;
  logic [1:0]  group_q;
  logic [2:0]  element_q;
  logic        phase_q;
  logic [8:0]  address_q;
  logic        active_q;
  logic        sram_enable_q;
  logic        done_q;
  logic [9:0]  fail_q;
  logic [2:0]  check_q;
  logic [2:0]  expect_q;
  logic [5:0]  check_group_q;

  logic        reset_open;
  logic        unit_clk;
  logic        unit_enable;
  logic        running;
  logic        aborted;
  logic        wait_over;
  logic        single_op;
  logic        op_write;
  logic        op_data;
  logic        step_done;
  logic        descending;
  logic        last_address;
  logic        last_element;
  logic        last_group;
  logic        next_descending;
  logic [9:0]  mismatch;
  logic [9:0]  in_group;

  // unit clock gate
  // The gate opens through reset_open while the reset lasts, because a simulation that starts
  // with the reset low applies the asynchronous reset only at a clock edge.
  always_ff @(posedge clk) begin
    reset_open <= !rst_n;
  end

  assign unit_enable = bist_request || (state_q != IDLE) || reset_open;

  lfm_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // march c- element decode
  assign running         = (state_q == RUN);
  assign aborted         = !bist_request;
  assign wait_over       = (wait_q == 2'd0);
  assign single_op       = (element_q == 3'd0) || (element_q == 3'd5);
  assign op_write        = (element_q == 3'd0) || phase_q;
  assign op_data         = op_write ? (element_q == 3'd1 || element_q == 3'd3) : (element_q == 3'd2 || element_q == 3'd4);
  assign step_done       = single_op || phase_q;
  assign descending      = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_address    = descending ? (address_q == 9'd0) : (address_q == 9'd511);
  assign last_element    = (element_q == 3'd5);
  assign last_group      = (group_q == 2'd2);
  assign next_descending = (element_q == 3'd2) || (element_q == 3'd3);

  // sequencer
  // Entry and exit wait four clocks on each side of A_BIST_EN, which leaves the macro pins idle even for
  // a unit that registers its enables once more after bist_active.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      wait_q        <= 2'd0;
      group_q       <= 2'd0;
      element_q     <= 3'd0;
      phase_q       <= 1'b0;
      address_q     <= 9'd0;
      active_q      <= 1'b0;
      sram_enable_q <= 1'b0;
      done_q        <= 1'b0;
    end else begin
      wait_q <= wait_q - 2'd1;
      case (state_q)
        IDLE: begin
          if (bist_request) begin
            state_q   <= ENTER;
            wait_q    <= 2'd3;
            active_q  <= 1'b1;
            group_q   <= 2'd0;
            element_q <= 3'd0;
            phase_q   <= 1'b0;
            address_q <= 9'd0;
          end
        end
        ENTER: begin
          if (aborted) begin
            state_q <= LEAVE;
            wait_q  <= 2'd3;
          end else if (wait_over) begin
            state_q       <= ARM;
            wait_q        <= 2'd3;
            sram_enable_q <= 1'b1;
          end
        end
        ARM: begin
          if (aborted) begin
            state_q <= LEAVE;
            wait_q  <= 2'd3;
          end else if (wait_over) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (aborted) begin
            state_q <= LEAVE;
            wait_q  <= 2'd3;
          end else if (!step_done) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            if (!last_address) begin
              address_q <= descending ? address_q - 9'd1 : address_q + 9'd1;
            end else if (!last_element) begin
              element_q <= element_q + 3'd1;
              address_q <= next_descending ? 9'd511 : 9'd0;
            end else if (!last_group) begin
              group_q   <= group_q + 2'd1;
              element_q <= 3'd0;
              address_q <= 9'd0;
            end else begin
              state_q <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (aborted) begin
            state_q <= LEAVE;
            wait_q  <= 2'd3;
          end else if (check_q == 3'd0) begin
            state_q <= DONE;
            done_q  <= 1'b1;
          end
        end
        DONE: begin
          if (aborted) begin
            state_q <= LEAVE;
            wait_q  <= 2'd3;
          end
        end
        LEAVE: begin
          if (wait_over) begin
            state_q       <= SETTLE;
            wait_q        <= 2'd3;
            sram_enable_q <= 1'b0;
          end
        end
        default: begin
          if (wait_over) begin
            state_q  <= IDLE;
            active_q <= 1'b0;
            done_q   <= 1'b0;
          end
        end
      endcase
    end
  end

  // read compare pipeline, data is back three clocks after the request
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q       <= 3'd0;
      expect_q      <= 3'd0;
      check_group_q <= 6'd0;
    end else begin
      check_q       <= {check_q[1:0], running && !op_write};
      expect_q      <= {expect_q[1:0], op_data};
      check_group_q <= {check_group_q[3:0], group_q};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_lb_compare
    assign mismatch[i] = expect_q[2] ? !(&lb_dout[64*i +: 64]) : (|lb_dout[64*i +: 64]);
    assign in_group[i] = (check_group_q[5:4] == 2'(i / 4));
  end

  for (genvar i = 0; i < 2; i++) begin : g_ts_compare
    assign mismatch[8+i] = expect_q[2] ? !(&ts_dout[32*i +: 32]) : (|ts_dout[32*i +: 32]);
    assign in_group[8+i] = (check_group_q[5:4] == 2'd2);
  end

  // fail bits
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 10'd0;
    end else if (state_q == SETTLE && wait_over) begin
      fail_q <= 10'd0;
    end else if (check_q[2]) begin
      fail_q <= fail_q | (mismatch & in_group);
    end
  end

  // bist port drive
  // The statistics wrappers take the writes on port B and the reads on port A.
  assign lb_bist_men  = {{4{running && group_q == 2'd1}}, {4{running && group_q == 2'd0}}};
  assign lb_bist_wen  = lb_bist_men & {8{op_write}};
  assign lb_bist_ren  = lb_bist_men & {8{!op_write}};
  assign lb_bist_addr = address_q;
  assign lb_bist_din  = {64{op_data}};
  assign ts_bist_men  = {2{running && group_q == 2'd2}};
  assign ts_bist_wen  = ts_bist_men & {2{op_write}};
  assign ts_bist_ren  = ts_bist_men & {2{!op_write}};
  assign ts_bist_addr = address_q;
  assign ts_bist_din  = {32{op_data}};

  assign bist_active      = active_q;
  assign bist_sram_enable = sram_enable_q;
  assign bist_fail_bits   = fail_q;
  assign bist_done        = done_q;
  assign bist_busy        = (state_q == ENTER) || (state_q == ARM) || (state_q == RUN) || (state_q == DRAIN);

endmodule
