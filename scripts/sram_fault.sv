// macro paths, hierarchical on the RTL and flat on a netlist
`ifdef FAULT_RTL
`define SRAM_LB0A `FAULT_ROOT.u_line_buffer.u_lb0a.u_macro
`define SRAM_LB0B `FAULT_ROOT.u_line_buffer.u_lb0b.u_macro
`define SRAM_LB1A `FAULT_ROOT.u_line_buffer.u_lb1a.u_macro
`define SRAM_LB1B `FAULT_ROOT.u_line_buffer.u_lb1b.u_macro
`define SRAM_LB2A `FAULT_ROOT.u_line_buffer.u_lb2a.u_macro
`define SRAM_LB2B `FAULT_ROOT.u_line_buffer.u_lb2b.u_macro
`define SRAM_LB3A `FAULT_ROOT.u_line_buffer.u_lb3a.u_macro
`define SRAM_LB3B `FAULT_ROOT.u_line_buffer.u_lb3b.u_macro
`define SRAM_TS0 `FAULT_ROOT.u_tile_stats.u_ts0.u_macro
`define SRAM_TS1 `FAULT_ROOT.u_tile_stats.u_ts1.u_macro
`else
`define SRAM_LB0A `FAULT_ROOT.\u_line_buffer.u_lb0a.u_macro
`define SRAM_LB0B `FAULT_ROOT.\u_line_buffer.u_lb0b.u_macro
`define SRAM_LB1A `FAULT_ROOT.\u_line_buffer.u_lb1a.u_macro
`define SRAM_LB1B `FAULT_ROOT.\u_line_buffer.u_lb1b.u_macro
`define SRAM_LB2A `FAULT_ROOT.\u_line_buffer.u_lb2a.u_macro
`define SRAM_LB2B `FAULT_ROOT.\u_line_buffer.u_lb2b.u_macro
`define SRAM_LB3A `FAULT_ROOT.\u_line_buffer.u_lb3a.u_macro
`define SRAM_LB3B `FAULT_ROOT.\u_line_buffer.u_lb3b.u_macro
`define SRAM_TS0 `FAULT_ROOT.\u_tile_stats.u_ts0.u_macro
`define SRAM_TS1 `FAULT_ROOT.\u_tile_stats.u_ts1.u_macro
`endif

module sram_fault;

  string macro_name [10] = '{"lb0a", "lb0b", "lb1a", "lb1b", "lb2a", "lb2b", "lb3a", "lb3b", "ts0", "ts1"};
  string kind_name [3]   = '{"cell", "port B address", "port B data"};
  int    fault_macro;
  int    fault_kind;
  int    fault_address;
  int    fault_bit;
  int    fault_value;

  // stuck bits of port b, after the macro's bist multiplexer
  logic [8:0]  address_mask;
  logic [8:0]  address_stuck;
  logic [31:0] data_mask;
  logic [31:0] data_stuck;

  initial begin
    if (!$value$plusargs("fault=%d", fault_macro)) fault_macro = -1;
    if (!$value$plusargs("fault_kind=%d", fault_kind)) fault_kind = 0;
    if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = 0;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
    if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 0;
    if (fault_macro >= 10 || fault_kind < 0 || fault_kind > 2 || (fault_kind != 0 && fault_macro < 8)
        || fault_address < 0 || fault_address > 511 || fault_bit < 0
        || fault_bit > (fault_kind == 1 ? 8 : fault_macro >= 8 ? 31 : 63) || fault_value < 0 || fault_value > 1)
      $fatal(1, "fault %0d kind %0d address %0d bit %0d value %0d out of range", fault_macro, fault_kind,
             fault_address, fault_bit, fault_value);
    if (fault_macro >= 0 && fault_kind == 0)
      $display("FAULT %s cell address %0d bit %0d stuck at %0d", macro_name[fault_macro], fault_address, fault_bit,
               fault_value);
    if (fault_macro >= 0 && fault_kind != 0)
      $display("FAULT %s %s bit %0d stuck at %0d", macro_name[fault_macro], kind_name[fault_kind], fault_bit,
               fault_value);

    address_mask  = fault_kind == 1 ? 9'(1) << fault_bit : '0;
    address_stuck = fault_value != 0 ? address_mask : '0;
    data_mask     = fault_kind == 2 ? 32'(1) << fault_bit : '0;
    data_stuck    = fault_value != 0 ? data_mask : '0;
    if (fault_macro == 8 && fault_kind != 0) begin
      force `SRAM_TS0 .i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX =
        (`SRAM_TS0 .B_BIST_EN ? `SRAM_TS0 .B_BIST_ADDR : `SRAM_TS0 .B_ADDR) & ~address_mask | address_stuck;
      force `SRAM_TS0 .i_SRAM_2P_behavioral_bm_bist.B_DIN_MUX =
        (`SRAM_TS0 .B_BIST_EN ? `SRAM_TS0 .B_BIST_DIN : `SRAM_TS0 .B_DIN) & ~data_mask | data_stuck;
    end
    if (fault_macro == 9 && fault_kind != 0) begin
      force `SRAM_TS1 .i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX =
        (`SRAM_TS1 .B_BIST_EN ? `SRAM_TS1 .B_BIST_ADDR : `SRAM_TS1 .B_ADDR) & ~address_mask | address_stuck;
      force `SRAM_TS1 .i_SRAM_2P_behavioral_bm_bist.B_DIN_MUX =
        (`SRAM_TS1 .B_BIST_EN ? `SRAM_TS1 .B_BIST_DIN : `SRAM_TS1 .B_DIN) & ~data_mask | data_stuck;
    end
  end

  // The cell is written back to its stuck value at every falling clock edge, which lies between a
  // write at one rising edge and a read at the next, so every read of the cell returns that value.
  // FAULT_ROOT and FAULT_CLOCK are defined on the command line as the absolute paths of the block
  // and its core clock, so that one model serves both testbenches.
`define STUCK_1P(index, macro) \
    if (fault_macro == index && fault_kind == 0) \
      macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
`define STUCK_2P(index, macro) \
    if (fault_macro == index && fault_kind == 0) \
      macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value[0];

  always @(negedge `FAULT_CLOCK) begin
    `STUCK_1P(0, `SRAM_LB0A)
    `STUCK_1P(1, `SRAM_LB0B)
    `STUCK_1P(2, `SRAM_LB1A)
    `STUCK_1P(3, `SRAM_LB1B)
    `STUCK_1P(4, `SRAM_LB2A)
    `STUCK_1P(5, `SRAM_LB2B)
    `STUCK_1P(6, `SRAM_LB3A)
    `STUCK_1P(7, `SRAM_LB3B)
    `STUCK_2P(8, `SRAM_TS0)
    `STUCK_2P(9, `SRAM_TS1)
  end

endmodule
