Timing and power changes of 96035f1, withdrawn
==============================================

Commit 96035f1 changed seven units to remove the worst paths of the first placement and to cut the power of the every-pixel logic. The line buffer registered its SRAM requests per pair next to the stacks, the estimator was rebalanced over its six stages with its carried values in a circular buffer, the SRAM wrappers' data and BIST registers were put behind their own clock gates, and the output delay became one circular register file. All 12 testbench runs passed, and so did CI (``.ci/run`` on a clean checkout: function checks in 3.5 minutes and the flow through global placement in 11.6 minutes, both at once).

Placement of that commit, with the same flow as ``w3_placement.rst``, ended far worse:

============================  ======================  ======================
Database                      aae0279                 96035f1
============================  ======================  ======================
placement repair, flow SDC    -0.275 ns               -1.091 ns, TNS -5.958
func, slow, timing report     -0.275 ns, 14 ends      -6.894 ns, 1,355 ends
============================  ======================  ======================

Every one of the ten worst paths of 96035f1 starts at ``core_rst_n`` and ends at a clock-gate enable or a synchronously reset flop (``u_regs.u_core_unit_gate``, ``u_input.u_state_gate``, ``u_regs.stats_valid``, ``u_regs.event_held_q``, ``u_line_buffer.g_sram_gate[0]``), through 8 to 11 buffers over 1.1 to 2.4 mm. ``lfm_regs.sv`` did not change between the two commits, so the reset net itself got worse: the new gates that open during reset added enable loads to it, and the repair no longer reached the far ones within the 4.34 ns that the specification gives the reset input. The cause was not isolated further in this round.

The RTL of aae0279 was therefore restored for the hand-off of the trial netlist, with the testbench, the flow and the checks of the later commits. The withdrawn changes stay in the history at 96035f1. Before they return, the reset must reach clock-gate enables and synchronous resets through a registered copy placed near each unit, so that the port feeds only the asynchronous reset pins, and the placement must be repeated.
