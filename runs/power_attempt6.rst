Power attempt 6: estimator, normalizer and tile statistics
===========================================================

This attempt changes the RTL of the units ahead of the line buffer, with the committed flow and the default tree, each change against lines of the baseline's per-instance power (``baseline_tree_power.txt``).

Causes and changes
------------------

Estimator. Its five-entry delay carried the column and row of every pixel (310 flops, 0.561 mW, with ``est_x`` 0.044 and ``est_y`` 0.035 mW), although the column of an accepted pixel is zero or one more than the one before and the row changes only at column zero. The delay now carries a column-zero and a row-zero mark, the column is counted at the result stage and the row is loaded only at column zero. Stage 1 registered the maximum, minimum and fraction (0.26 mW) and stage 2 the two noise points, the spread and the fraction (68 flops, 0.368 mW, and 0.335 mW of tree on its gate). Stage 1 now registers the spread and the segment, and stage 2 the slope and the base with the fraction read back from the delay, so the flag settles one stage earlier and one stage carries only flag and margin. The scaled-maximum operand was clocked on every pixel (0.131 mW) and now loads through a gate enabled by the registered flag. Flops clocked on every pixel fall from about 349 to 214.

Normalizer. Its 11-bit column counter becomes a column-zero mark, which the estimator counts from. The attempt also merged the two halves of each ratio multiply into one 12 x 16 multiply in the third stage (48 flops of ``product_low``, 0.170 mW, and 0.377 mW of tree on ``u_low_gate``).

Tile statistics. The span sums moved below a second unit gate, so that the first gate (0.253 mW of tree) opens only around span ends. At partial load the unit draws more than at full load because at full load every pixel is flagged and the sums load only at span starts.

Result
------

Tree databases, ``make cts NUM_CORES=4``, power on placement estimates (``power_attempt6_tree.txt``). Bench 17 of 17 on the RTL.

================  ===================  ===================  =====================
Unit              Partial, mW          Full, mW             Partial, clock /
                  baseline, attempt    baseline, attempt    register / logic, mW
================  ===================  ===================  =====================
Estimator         5.732, 4.221         6.292, 4.867         2.257 / 2.075 / 1.400
                                                            to 1.248 / 1.433 /
                                                            1.540
Normalizer        3.791, 3.581         3.737, 3.530         1.603 / 1.068 / 1.119
                                                            to 1.374 / 0.871 /
                                                            1.336
Tile statistics   1.590, 1.664         1.095, 1.113         0.736 / 0.399 / 0.455
                                                            to 0.741 / 0.403 /
                                                            0.519
Input capture     1.489, 1.522         1.472, 1.506
(RTL unchanged)
All               24.605, 23.153       40.591, 39.430
partial / full    60.6 %, 58.7 %
================  ===================  ===================  =====================

The estimator gives 1.51 mW. The normalizer's merged multiply saved 0.47 mW of stage clock and 0.20 mW of registers but added 0.22 mW of logic, and took its endpoint ``norm_value`` from +0.572 to +0.052 ns after the tree. The release's worst sign-off path already ends there (``u_regs.ratio[11]`` to ``u_normalizer.norm_value[18]``, +0.028 ns). The tile statistics' second gate saved 0.10 mW of tree, added a root chain and logic, and lost 0.07 mW in all. Both of these changes are left out of the combined build, which keeps only the normalizer's column-zero mark.

Timing after the tree: the flow log reads -0.359 ns of setup against -0.762 ns, and in a session on ``4_cts.sdc`` every endpoint meets setup (``norm_value`` +0.052 ns, then ``s3_shortfall`` +0.338 ns). A second build, which also replaced the normalizer's row registers by a row-zero mark, placed differently and missed setup by 0.601 ns on 24 endpoints (``s1_segment`` to ``s2_base`` over 50 buffers and 2,764 um of wire, and the merged multiply at -0.549 ns). It was stopped before its power was measured, and its RTL was not kept.

What was not run
----------------

Routing, extraction and the other own checks. Each design was built once; the units whose RTL did not change moved by up to 0.15 mW.
