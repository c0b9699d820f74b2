Placement at W = 3
==================

The RTL of commit aae0279 (W = 3, clock gates opened during reset) was placed with tie regrouping and the setup repair at the end of placement. Placed cells fell from 52,982 to 43,266 (864 tie cells instead of 7,129 at W = 5, 4,754 buffers, 6,274 flops) and the standard-cell area is 736,314 um2 at 56 % utilization.

The slow corner in mode ``func``, with ideal clocks, 5 % derates, 250 ps of uncertainty and the scan flops, read WNS -0.275 ns and TNS -1.426 ns on 14 endpoints after the repair, within the 5 % of the period (-0.43 ns) that the trial netlist needed. The worst paths (``flow/timing_report.tcl``):

=======  =====  =====  ========  ========================================  ===============================================
Slack    Logic  Bufs   Span um   Start                                     End
=======  =====  =====  ========  ========================================  ===============================================
-0.275   3      16     2256      ``core_rst_n``                            ``u_line_buffer.g_sram_gate[4]`` gate enable
-0.152   7      4      241       ``u_regs.bist_request``                   ``u_mbist.bist_fail_bits[7]``
-0.143   4      16     2063      ``core_rst_n``                            ``u_line_buffer.u_unit_gate`` gate enable
-0.101   3      16     2434      ``core_rst_n``                            ``u_tile_stats.u_unit_gate`` gate enable
-0.051   6      6      772       ``s_axil_araddr[2]``                      ``u_regs.s_axil_rdata[20]``
=======  =====  =====  ========  ========================================  ===============================================

Three of the five worst paths come from the reset port, which now opens clock gates across the die within its 4.34 ns budget. Hold at the fast corner read -0.280 ns on 738 endpoints with ideal clocks, which is left to the repair after the clock tree.

The CI check of the placed design (``flow/check_placed.tcl``) failed on this database with 11,236 problems: the tie cells and the buffers that placement and repair add had no supply connections, because the stock flow connects supplies only at the end. The flow now runs ``global_connect`` after the tie regrouping and after the placement repair, and the check passed on a copy of the globally placed database after ``global_connect``. At global placement the grid check ignores unplaced cells (``check_power_grid -floorplanning``), since cells are not on their rows yet.
