Timing and power changes of 96035f1
===================================

Commit 96035f1 changed seven units to remove the worst paths of the first placement and to cut the power of the every-pixel logic. The line buffer registers its SRAM requests per pair next to the stacks, the estimator is rebalanced over its six stages with its carried values in a circular buffer, the SRAM wrappers' data and BIST registers sit behind their own clock gates, and the output delay is one circular register file. All 12 testbench runs passed, and so did CI (``.ci/run`` on a clean checkout: function checks in 3.5 minutes and the flow through global placement in 11.6 minutes, side by side, with mutants caught 26 of 30 and 19 of 20).

Placement repair strings rebuffers
----------------------------------

The first placement of 96035f1 ended at WNS -1.091 ns (TNS -5.958 ns) after the placement repair, and the timing report of the placed database read -6.894 ns on 1,355 endpoints:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -1.091
   tns max -5.958

Every one of the ten worst paths starts at ``core_rst_n`` and ends at a clock-gate enable or a synchronously reset flop (``u_regs.u_core_unit_gate``, ``u_input.u_state_gate``, ``u_regs.stats_valid``, ``u_line_buffer.g_sram_gate[0]``), through 8 to 11 buffers over 1.1 to 2.4 mm. The repair had strung chains of 31 to 46 single-load ``sg13g2_buf_1`` rebuffers on side paths and then stopped on them. The placement repair now removes rebuffer chains of four or more and repairs again without buffering (``flow/place_repair.tcl``), which took the same RTL to -0.400 ns, within the 5 % of the period that the trial netlist needs.

=============  =====================  =====================  ==============
RTL            Placement repair       WNS at 3_place, ns     Failing ends
=============  =====================  =====================  ==============
aae0279        chains kept            -0.275                 14
96035f1        chains kept            -1.091 (repair log)    not reported
96035f1        chains taken out       -0.400                 3
=============  =====================  =====================  ==============

The placed trial netlist
------------------------

Commit 652be3a (the RTL of 96035f1 with the chains taken out) was placed by ``make place`` on a clean checkout with 6 threads. It holds 41,606 placed cells (884 ties, 4,203 buffers, 6,426 flops) and 732,945 um2 of standard cells at 55.88 % utilization, and every item of ``scripts/check_floorplan.py`` passes. Synthesis gave 44,934 cells, 36,536 without buffers. The worst paths at the slow corner with ideal clocks (``make timing STAGE=3_place``):

=======  =====  =====  ========  ======================================  ===============================================
Slack    Logic  Bufs   Span um   Start                                   End
=======  =====  =====  ========  ======================================  ===============================================
-0.400   32     6      467       ``u_normalizer.side[0]``                ``u_normalizer.norm_value[17]``
-0.008   4      6      2350      ``core_rst_n``                          ``u_tile_stats.u_unit_gate`` gate enable
0.012    3      7      1524      ``core_rst_n``                          ``u_frame_timing.u_unit_gate`` gate enable
0.014    31     0      637       ``u_normalizer.norm_value[1]``          ``u_estimator.entry[58]``
0.045    38     2      617       ``u_estimator.est_result[0]``           ``u_tile_stats.odd_sum_q[22]``
=======  =====  =====  ========  ======================================  ===============================================

The normalizer's product of 32 logic levels is the next RTL fix. Hold at the fast corner read -0.300 ns on 784 endpoints with ideal clocks, which is left to the repair after the tree.

The gate-level power run on this netlist (``make -f scripts/power.mk power``) stopped in the Verilator build: the tie regrouping names each new tie cell and its net alike (``tie_hi_140``), which Verilator rejects. The power figures of the README therefore still come from the W = 5 netlist of 47424d1.

The reset reaches clock gates
-----------------------------

A clock tree was built on the aae0279 placement to see what follows. The SRAM clock pins were taken off before the tree and hung on nine buffers at their gate outputs, arriving at 3.51 to 3.76 ns at the slow corner against a register mean of 4.33 ns, and 18 ``sg13g2_buf_8`` at the axi_clk root brought the mean arrivals to 4.331 ns (core_clk) and 4.438 ns (axi_clk) at the slow corner and 2.153 and 2.109 ns at the fast one, within the 0.2 ns of R10. The tree added 2,135 buffers. Setup after the tree read -3.672 ns on 357 endpoints, and the repair did not converge (about -3.4 ns after 470 iterations), so the run was stopped and no tree database was kept beyond ``4_1_cts_tree``.

The cause is in the RTL. The clock gates open while a reset lasts (``enable = ... | !rst_n``), so ``core_rst_n`` feeds clock-gate enables through logic. Its budget counts from the mean register arrival of 4.3 ns, while the gates sit near the root and are clocked at 2.4 to 3.4 ns, which leaves 28 enables short by up to 3.67 ns. Before the tree can be closed, each unit must open its gates from a registered copy of the reset, so that the port feeds only asynchronous reset pins. That change is the first item of the next round.
