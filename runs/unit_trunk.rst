Clock trunk of the every-pixel units
====================================

Release 1.4 draws 15.65 mW of standard-cell power at partial load, 56.1 % of its full load of 27.90 mW. Release 1.5's target was partial load at most 54.9 % of full load, as in release 1.1, with no unit more than 4.1 points of full load over its partial-load budget; the normalizer is 4.7 points over. The trunk sizing of ``clock_trunk.rst`` lowered partial load but lowered full load as much, because the gain match's stage trees shrank too. This trial sized the trunk to 0.12 ns only below the unit gates of the seven units over their budgets, which run on every pixel, so that the gain match's full-load clock power stays. It stopped at the tree stage and was not kept. Release 1.5 (``release_1_5.rst``) keeps the tree of release 1.4.

Change
------

``flow/clock_tree.tcl`` as of 0ddbe4a, with the trunk buffers below the unit gates of ``u_estimator``, ``u_input``, ``u_line_buffer``, ``u_normalizer``, ``u_output``, ``u_tile_stats`` and ``u_window`` sized to 0.12 ns at their loads at the slow corner instead of 0.06 ns, except below a gate whose enable comes from an input port, as in ed50230. Leaves stay at 0.12 ns and every other trunk at 0.06 ns. The change was made in a working copy and was not committed.

Build
-----

Release 1.4's results up to placement (``3_place.odb`` of its ``make signoff`` clone) were copied into a working copy with the change, and ``make cts NUM_CORES=4`` built the tree stage. The power check then ran on each tree stage with ``make -f scripts/power.mk power POWER_DB=.../4_cts.odb``: placement estimates with wires scaled by 1.2 and propagated clocks, typical corner, the three workloads of the testbench. The baseline is release 1.4's own tree stage, checked the same way.

Result
------

=====================================  =====================  =====================
Tree stage                             Release 1.4            Trial
=====================================  =====================  =====================
Tree buffers buf_16 / 8 / 4 / 2        193 / 474 / 638 / 698  107 / 328 / 681 / 887
Delay cells of the branch balance      106                    186
core_clk mean at slow (estimate)       3.383 ns               3.736 ns
Setup after the stage's repair         +0.058 ns              +0.005 ns
Hold after the stage's repair          +0.083 ns              +0.085 ns
Full load                              27.145 mW              26.641 mW
Partial load                           14.830 mW (54.6 %)     14.358 mW (53.9 %)
Gain match, full load                  12.167 mW              12.188 mW
Normalizer, partial load, % of full    10.88                  10.46
Line buffer, partial load, % of full   10.59                  9.99
Frame timing, partial load, % of full  0.67 (budget 0.7)      0.74
Memory BIST, partial load, % of full   0.09 (budget 0.1)      0.13
=====================================  =====================  =====================

The gain match keeps its full-load power, so the ratio falls, by 0.7 points. Release 1.4 reads 1.5 points higher on its final database than at its tree stage (56.1 against 54.6 %), as releases 1.1 and 1.3 did (``clock_trunk.rst``), so this tree would end near 55.4 % on a final database if it kept that offset, over the target of 54.9 %, and the normalizer near 10.5 % of full load, 4.3 points over its budget of 6.2 %. These two final figures are estimates from the offset and were not measured. The slower trunks of the seven units make their registers later, and the branch balance then delays the other branches towards a mean 0.35 ns later, with 80 more delay cells. The frame timing and the memory BIST, whose trees were not resized, go over their budgets, each in its clock class (frame timing 0.39 against 0.34 % of full load, memory BIST 0.09 against 0.07 %); where their delay cells went was not traced. The trial was therefore not built further.

Power estimates: ``build/power/report/breakdown.txt`` and ``budgets.txt`` of each working copy (not kept).
