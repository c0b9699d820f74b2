First placement at W = 5
========================

The first placed run took the full RTL of commit 8e28ad9 with W = 5 through synthesis, the floorplan, scan replacement, placement and scan stitching (``make place`` of commit 47424d1). It decided three things: the window width, the tie-cell handling and the power architecture question of R8.

Cells
-----

The placed database holds 52,982 cells, of which 7,129 are tie cells. Every flop of the kit has a reset pin, and the stock tie repair gives each tied pin a cell of its own, so one flop in seven costs a tie cell. The flow now regroups tied pins so that one tie cell drives up to the kit's fanout limit of eight, by location once the cells are placed (``flow/tie_cells.tcl``).

Timing
------

Before any timing repair the slow corner in mode ``func`` read a WNS of -7.85 ns and a TNS of -7,630 ns. The five worst paths all started at the line-select flop ``u_frame_timing.row_line[1]`` near the south-west and ended at the address and data registers of the north-east SRAM ``u_lb2b``, through about 14 gates and chains of ``sg13g2_buf_1`` on nets of 0.14 to 0.25 pF. A trial ``repair_timing`` gave -0.51 ns and -2.79 ns, with the worst of the remaining paths on these two register pairs, which need pipelining:

==================================  ================================================
Start                               End
==================================  ================================================
``u_frame_timing.row_line[1]``      ``u_line_buffer.flag_history[0]``, across the die
``u_estimator.s1_mean[16]``         ``u_estimator.s2_difference[17..20]``
==================================  ================================================

Placement now ends with a setup repair of its own (``flow/place_repair.tcl``), and the RTL was changed at both causes (see ``rtl3_placement.rst``).

Power split (R8)
----------------

The three workloads were simulated on the netlist of this placed database with Verilator and the kit's Liberty, and OpenROAD read the activity with wires estimated from placement, at the typical corner (``make -f scripts/power.mk power``).

==============  ================  ==================
Workload        Standard cells    SRAMs (reference)
==============  ================  ==================
full            28.152 mW         2.800 mW
partial         16.438 mW         2.180 mW
idle            0.366 mW          0.005 mW
==============  ================  ==================

Idle is 1.3 % of full load against 15 %. Partial load is 58.4 % against 45 %, so it fails. The gain match draws 11.94 mW at full load and 0.57 mW at partial load, which is much less than the plan's 39 % of its full-load power, because its stage gates open for each flagged pixel alone. The logic that works on every pixel draws 55.9 % of full-load power against its budget of 40 %: estimator 3.61 mW, line buffer 3.07, normalizer 2.60, output 2.52, window 1.68, tile statistics 1.31, input 0.63. Partial load is at most 45 % only if the every-pixel logic is at most about 0.73 times the gain-match power, so it would have to fall from 15.7 mW to about 8.7 mW. The RTL was changed where registers were clocked without loading (SRAM wrapper registers, a shifted output delay, the estimator's carried values), which cannot close a gap of that size, so the ratio stays open (see ``signoff/pending``).

Clock gating on this netlist covers 6,569 of 6,576 flops (99.89 %), with 12 unit gates and 95 stage gates. The rewritten SRAM was enabled in at most 960 of any 2400 clocks at full load (40 %).
