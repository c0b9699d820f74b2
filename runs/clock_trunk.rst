Clock trunk sized to the leaves' transition
===========================================

Release 1.3 draws 15.59 mW of standard-cell power at partial load, 56.0 % of its full load of 27.85 mW, against 54.9 % in release 1.1. The units that work on every pixel are the same at both loads, so the ratio can only fall through power that they draw and the gain match does not. This record covers one layout that was built and signed off as far as its DRC, and four trials that stopped at placement, the tree stage or global route. None of them was kept, and release 1.3 (331dc72) stays the released layout.

Clock wires in the tree-stage estimates
---------------------------------------

The power check reads the func constraints, whose clocks are ideal, and on a database without extraction it estimates wires from placement. With ideal clocks that estimate leaves every clock net at zero wire, so the tree-stage figures of ``normalizer_placement.rst`` and of ``release_1_3.rst`` left out about 44 pF of tree wire. From 4bf99ab the estimate propagates the clocks. Figures on extracted wires do not change, since that branch of the check is the same. On release 1.3's tree stage the clock nets carry 44.2 pF on the estimate and 48.3 pF once extracted on the final database.

=====================================  ==============  ==============  ==============
Tree stage, clock nets counted         Release 1.1     Release 1.3     Trunk 0.12 ns
=====================================  ==============  ==============  ==============
Partial load                           15.15 mW        14.83 mW        14.12 mW
Full load                              28.25 mW        27.15 mW        25.90 mW
Partial over full load                 53.6 %          54.6 %          54.5 %
Input capture, stage clocks            0.361 mW        0.500 mW        0.500 mW
Normalizer, stage clocks               0.662 mW        0.713 mW        0.584 mW
Line buffer, unit clocks               0.817 mW        0.838 mW        0.656 mW
=====================================  ==============  ==============  ==============

Both releases read about 1.4 points lower at the tree stage than on their final databases. The input capture's stage clocks are 0.500 mW at release 1.3's tree stage and 0.524 mW on its final database, so its rise over release 1.1 comes from the placement and the tree, not from the leaf buffers that the first ECO round copies. Its 84 flops span x = 224 to 1,309 um (10 to 90 %) in release 1.3 against 523 to 1,281 um in release 1.1, and the normalizer's 279 flops span 335 to 1,391 um against 672 to 1,408 um.

Trunk sizing
------------

The post-tree hook sizes each trunk buffer for 0.06 ns at its loads at the slow corner, against 0.12 ns at the leaves. On release 1.3's final database the trunk buffers draw 2.67 mW at partial load (161 ``sg13g2_buf_16`` and 353 ``sg13g2_buf_8``), read from ``report_power`` per instance with the partial-load activity. ed50230 sized the trunk to 0.12 ns, except below the nine gates whose enables come from input ports, where it kept 0.06 ns. Such a gate is clocked near the root while the port's budget counts from the mean register arrival, so the latency below it comes off the port's path. From release 1.3's placement, at 8 threads, the tree stage read:

==================================  ======================  =================  ===========  ============
Trunk at slow                       buf_16 / 8 / 4 / 2      core_clk mean      Setup ns     Partial,
                                                            (estimate)                      full load
==================================  ======================  =================  ===========  ============
0.06 ns (release 1.3)               193 / 474 / 638 / 698   3.160 ns           +0.389       13.50, 25.10
0.09 ns everywhere                  60 / 292 / 751 / 900    3.535 ns           +0.029       13.01, 24.20
0.12 ns everywhere                  46 / 182 / 743 / 1032   3.709 ns           -0.135       12.74, 23.82
0.12 ns, 0.06 ns below port gates   84 / 242 / 705 / 972    3.649 ns           +0.232       12.79, 23.85
==================================  ======================  =================  ===========  ============

Setup is from ``make timing STAGE=4_cts`` (placement estimates, unscaled). Its worst path is ``s_axis_tuser`` to ``u_regs.u_core_unit_gate`` in every row. Power is from the power check before 4bf99ab, so without clock wires. Partial load falls with the buffers, but full load falls as much or more, because the gain match's stage trees shrink too (its full-load stage clocks fell from 2.50 to 2.03 mW at the tree stage with clock wires).

The last row was built by ``make signoff NUM_CORES=8`` in a clone of ed50230, into which release 1.3's results up to placement were copied, since ed50230 changes no input of those stages. Make rebuilt from the tree stage on. Global route ended with 0 overflow and 3,864,261 um, and detailed routing with 0 violations and 2,956,261 um. The five ECO rounds read:

=====  =====  ====================  ====================  ============================================
Round  Mode   Setup before, after   Hold before, after    Changes
=====  =====  ====================  ====================  ============================================
1      func   -0.762, -0.068 ns     -0.028, +0.070 ns     6 rebuffer-chain buffers out, 5 leaf
                                                          buffers copied, 3 SRAM output repeaters
                                                          moved, 1 loaded driver sized up, 1 slow
                                                          stage buffered, 74 hold buffers
2      func   -0.591, +0.087 ns     +0.067, +0.071 ns     1 slow stage buffered (``_70025_``,
                                                          1.025 ns), 4 hold buffers
3      shift  --                    -0.101, +0.071 ns     21 hold buffers
4      func   +0.083, +0.083 ns     +0.071, +0.071 ns     none
5      shift  --                    +0.021, +0.071 ns     1 hold buffer
=====  =====  ====================  ====================  ============================================

Its sign-off run passed every check but DRC (slack, clocks, electrical, ir and lvs among them) and left the mutant score open as in release 1.3 (25 of 30 in the all draw, and 18 of 20 in the control draw, where release 1.3's run of the same RTL gave 17 of 20). DRC was stopped after 10 minutes, once the layout was not to be released. Setup is +0.084 ns at slow (``u_normalizer.norm_value[41]`` to ``u_estimator.s1_spread[19]``), hold +0.071 ns in func and +0.062 ns in shift. The final database holds 46,868 core cells with 803,425 um2.

``make own-checks NUM_CORES=4`` on a copy of that clone gave the power below, on the final database with extracted wires, typical corner:

=======================================  ==================  ==================
Figure                                   Release 1.3         Trunk 0.12 ns
=======================================  ==================  ==================
Full load                                27.85 mW            26.72 mW
Partial load                             15.59 mW (56.0 %)   14.97 mW (56.0 %)
Idle                                     0.58 mW (2.1 %)     0.58 mW (2.2 %)
Normalizer, partial load                 3.03 mW, 10.87 %    2.86 mW, 10.72 %
Input capture, partial load              1.33 mW, 4.78 %     1.38 mW, 5.15 %
Line buffer, partial load                3.20 mW, 11.49 %    2.99 mW, 11.17 %
Estimator, partial load                  3.40 mW, 12.19 %    3.32 mW, 12.44 %
Memory BIST, partial load (budget 0.1)   0.026 mW, 0.09 %    0.036 mW, 0.13 %
Frame timing, partial load (budget 0.7)  0.190 mW, 0.68 %    0.171 mW, 0.64 %
=======================================  ==================  ==================

The layout draws less at both loads, but the ratio is unchanged, and the memory BIST is over a budget that release 1.3 meets. The slower trunks moved the core_clk mean later, so the branches balanced by delay cells ahead of their gates got more of them (127 at the tree stage against 106 in release 1.3), and these toggle at every clock. The memory BIST, whose registers are clocked only during BIST, has six delay cells ahead of its unit gate (23 uW at partial load) where release 1.3 has four (17 uW). The input capture, estimator, window and statistics are further over their budgets in percent of the lower full load. The change was reverted (348bbf2).

In the terms of the specification's Power budget, the ratio holds only while ``E + G`` falls faster than ``D``. With the gain match's clock trees left at 0.06 ns and every other tree as in the last row, the tree-stage figures would add up to about 14.16 and 26.46 mW, 53.5 %. That split was not built, because it saves nothing at partial load and keeps 0.5 mW of full-load clock power only for the ratio.

Placement trials
----------------

* Placement density 0.80, at 4 threads from release 1.3's floorplan: the legalized HPWL was 2,316,247 um against 2,307,628 um at 0.70. The trial was stopped in its tree stage.
* An inclusive region for the register file's 1,213 flops, x = 1,600 to 2,500 um and y = 20 to 300 um, at 4 threads: global placement stopped in its first step with ``GPL-0305`` (``RePlAce diverged during gradient descent calculation``), its region overflow fixed at 5.80 for 390 iterations, as the normalizer's region did in ``normalizer_placement.rst``.
* The register file's 1,213 flops placed in a grid at x = 1,650 to 2,070 um and y = 30 to 280 um after the first global placement and held there (FIRM) through the second, at 4 threads with the 0.06 ns trunk: the legalized HPWL rose to 2,818,298 um, mostly on the static register outputs, and setup at the tree stage was +0.442 ns. The every-pixel units moved east towards the register file, and the estimator's flops span 434 um instead of 915 um (10 to 90 %). With clock wires counted, the tree stage read 14.28 mW at partial and 26.41 mW at full load, 54.1 % against release 1.3's 54.6 %, with the normalizer at 10.6 %, and the frame timing at 0.8 % (0.203 mW), over its budget. It was not built further.
* Clock nets routed on Metal4 and Metal5 only, from the tree stage of the built layout: a global route alone read 47.6 pF of clock wire against 52.3 pF on the stock layers (placement parasitics from global route, not extracted). No layout was built with it.

Not run: DRC of the built layout (stopped), the density rules and ``signoff run --release``.
