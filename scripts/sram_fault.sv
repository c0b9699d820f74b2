module sram_fault;

  string macro_name [10] = '{"lb0a", "lb0b", "lb1a", "lb1b", "lb2a", "lb2b", "lb3a", "lb3b", "ts0", "ts1"};
  int    fault_macro;
  int    fault_address;
  int    fault_bit;
  int    fault_value;

  initial begin
    if (!$value$plusargs("fault=%d", fault_macro)) fault_macro = -1;
    if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = 0;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
    if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 0;
    if (fault_macro >= 10 || fault_address < 0 || fault_address > 511 || fault_bit < 0
        || fault_bit > (fault_macro >= 8 ? 31 : 63) || fault_value < 0 || fault_value > 1)
      $fatal(1, "fault %0d address %0d bit %0d value %0d out of range", fault_macro, fault_address, fault_bit,
             fault_value);
    if (fault_macro >= 0)
      $display("FAULT %s address %0d bit %0d stuck at %0d", macro_name[fault_macro], fault_address, fault_bit,
               fault_value);
  end

  // The cell is written back to its stuck value at every falling clock edge, which lies between a
  // write at one rising edge and a read at the next, so every read of the cell returns that value.
  // FAULT_ROOT and FAULT_CLOCK are defined on the command line as the absolute paths of the block
  // and its core clock, so that one model serves both testbenches.
`define STUCK_1P(index, macro) \
    if (fault_macro == index) \
      `FAULT_ROOT.macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
`define STUCK_2P(index, macro) \
    if (fault_macro == index) \
      `FAULT_ROOT.macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value[0];

  always @(negedge `FAULT_CLOCK) begin
    `STUCK_1P(0, \u_line_buffer.u_lb0a.u_macro )
    `STUCK_1P(1, \u_line_buffer.u_lb0b.u_macro )
    `STUCK_1P(2, \u_line_buffer.u_lb1a.u_macro )
    `STUCK_1P(3, \u_line_buffer.u_lb1b.u_macro )
    `STUCK_1P(4, \u_line_buffer.u_lb2a.u_macro )
    `STUCK_1P(5, \u_line_buffer.u_lb2b.u_macro )
    `STUCK_1P(6, \u_line_buffer.u_lb3a.u_macro )
    `STUCK_1P(7, \u_line_buffer.u_lb3b.u_macro )
    `STUCK_2P(8, \u_tile_stats.u_ts0.u_macro )
    `STUCK_2P(9, \u_tile_stats.u_ts1.u_macro )
  end

endmodule
