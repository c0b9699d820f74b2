Release 1.1: clean-checkout make signoff of 7b1914a
===================================================

``make signoff NUM_CORES=8`` ran as one command in a fresh clone of 7b1914a, with an empty ``build/`` and HOME set to an empty folder. It built the block from the RTL to GDS with the designed clock tree, the every-pixel RTL and the 120 um statistics band (``statistics_band.rst``), wrote the views and started ``signoff run signoff/enshi_lfm.toml -j 8``. Every check of that run but DRC had ended (the log lines are below), when the command was stopped after more than four hours of DRC. The deck's latch-up part (extra 4, rules LU.c and LU.c1, run flat on one thread) was still running, and every other part had ended with 0 markers. The rest of the target's recipe then ran again in the same clone, on results that make found up to date: ``signoff run signoff/enshi_lfm.toml -j 8 --record``, so that ``runs/signoff.csv`` takes this release's figures, and ``make own-checks NUM_CORES=8``. This is the full pass of the power work, and its database is release 1.1.

========================================  ============  ========
Stage                                     Start         Minutes
========================================  ============  ========
synthesis to the fill stage               24 Dec 21:48  66
five ECO rounds                           22:54         84
finish and the views                      00:18         15
``signoff run``, stopped in DRC           00:33         over 250
``signoff run --record``                  25 Dec 05:04  297
own checks                                10:01         49
========================================  ============  ========

Layout
------

Global route ended with 0 overflows and 4,075,005 um of wire, as in ``statistics_band.rst``, whose build had the same synthesized netlist and placement byte for byte. Detailed routing ended with 0 violations and 3,172,917 um of wire. The congestion report before routing showed no cell over capacity, and the worst setup path on placement estimates at global route was +0.295 ns (``s_axis_tuser`` to the register file's core unit gate), with hold at +0.050 ns.

The five ECO rounds, each on the extraction of the round before:

=====  =====  ====================  ====================  ===============================================
Round  Mode   Setup before, after   Hold before, after    Changes
=====  =====  ====================  ====================  ===============================================
1      func   -0.278, +0.143 ns     +0.017, +0.070 ns     5 leaf buffers copied, 6 moved to their far sinks, 2 drivers and 4 cells sized up, 72 hold buffers
2      func   +0.130, +0.130 ns     +0.066, +0.070 ns     3 clock groups relieved, 8 hold buffers
3      shift  --                    -0.046, +0.071 ns     12 hold buffers
4      func   +0.043, +0.043 ns     +0.070, +0.070 ns     none
5      shift  --                    +0.054, +0.071 ns     none
=====  =====  ====================  ====================  ===============================================

The delay-chain step found nothing to remove, because the designed tree has no chains of the balancer's buffers. The copy step worked on the new tree as it stands.

Sign-off run
------------

The first ``signoff run`` gave the same verdict in every check that had ended as the second, whose lines follow:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        17 of 17 items passed, 28 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  crossings    4 of 4 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  placement    3 of 3 items passed, 284 s
   PASS  antenna      1 of 1 items passed, 328 s
   PASS  grid         7 of 7 items passed, 348 s
   PASS  parasitics   3 of 3 items passed, 394 s
   PASS  electrical   28 of 28 items passed, 396 s
   PASS  slack        63 of 63 items passed, 418 s
   PASS  corners      15 of 15 items passed, 425 s
   PASS  routing      6 of 6 items passed, 716 s
   PASS  exceptions   3 of 3 items passed, 736 s
   PASS  constrained  26 of 26 items passed, 736 s
   PASS  clocks       21 of 21 items passed, 736 s
   PASS  sdc          31 of 31 items passed, 749 s
   PASS  macros       11 of 11 items passed, 766 s
   PASS  gatesim      24 of 24 items passed, 912 s
   PASS  power        4 of 4 items passed, 993 s
   PASS  rtl          6 of 6 items passed, 1239 s
   OPEN  mutants      1 of 2 items passed, 1253 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed, 1293 s
   PASS  lvs          11 of 11 items passed, 1894 s
   PASS  drc          3 of 3 items passed, 17815 s
         note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN enshi_lfm (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every part of the DRC deck ended with 0 markers. The latch-up part took 16,746 s and the maximum rule set 8,949 s, against 112 minutes for the whole DRC of release 1.0, so the DRC set the run's length. The record check compared nothing, since the run wrote ``runs/signoff.csv``.

Setup is +0.044 ns at slow in func and bist (``s_axil_araddr[11]`` to ``u_regs.s_axil_rdata[16]``, the port's budget and the read multiplexer), and hold +0.070 ns at fast in func and bist and +0.070 ns in shift, where the ECO's hold margin of 0.07 ns sets both. The register clock arrivals that the port budgets count from are 3.276 ns for core_clk and 3.349 ns for axi_clk at slow, 0.073 ns apart against the specification's 0.2 ns, and the clocks check passes with a clock slew of 92.6 ps and port skew of 0.317 ns on core_clk and 0.204 ns on axi_clk at slow (0.432 ns and 114.7 ps in release 1.0). The static IR drop is 0.47 % on VDD and 0.51 % on VSS. The worst paths of each mode are in ``release_1_1_paths.txt``, written by ``scripts/path_summary.py`` from this run's path reports.

Own checks and power
--------------------

``make own-checks NUM_CORES=8`` ran in the run's clone after the second sign-off run. An earlier ``make own-checks NUM_CORES=4``, run during the first run's DRC in a second clone of 7b1914a on a copy of the run's ``build/flow``, gave the same results on the same ``6_final.odb`` and ``6_final.spef``, with the same power breakdown line for line. Scan shift passed on all 8 chains (6,039 flops), clock-gate coverage is 99.90 % (6,033 of 6,039 flops), the SRAM enables pass, BIST power is 0.82 and 0.92 times full load against 1.25, and no control output is unknown after reset. Idle power passes at 2.1 %. Partial-load power fails at 54.9 % against 45 %, and seven units are over their partial-load budgets (the input capture, estimator, line buffer, normalizer, output, tile statistics and window, by up to 4.1 points). The frame timing, gain match, memory BIST and register file are within theirs. Scan capture passes (4 patterns, 24,156 flop captures, 0 mismatches), and so does BIST on the netlist (a healthy run with the frame after it, 918 pixels at 4838 clocks, and a stuck cell in each SRAM flagged in its own bit). The floorplan check passes every item but utilization, which is 53.40 % against 56 +- 1 %. The outline was fixed at RTL freeze and stays, and the power RTL has less cell area than the release 1.0 RTL for which it was sized. ``make own-checks`` returned 2 on the power ratio, the units' budgets and the utilization, so ``make signoff`` fails on them, while the sign-off run itself ended SIGNOFF OPEN.

Standard-cell power at the typical corner on the final database with extracted wires (``release_1_1_power.txt``):

==============  ====================  ====================
Workload        Release 1.0           Release 1.1
==============  ====================  ====================
Full load       44.53 mW              28.86 mW
Partial load    27.89 mW (62.6 %)     15.85 mW (54.9 %)
Idle            4.07 mW (9.1 %)       0.62 mW (2.1 %)
==============  ====================  ====================

Full load falls by 35 % and partial load by 43 %. The ratio is 1.1 points above the tree-stage estimate of the same RTL and tree (53.8 %, ``power_combined.rst``), since the extracted wires and the ECO rounds add 1.8 mW at partial load and only 2.8 mW at full load. The clock network is 5.2 mW of the 15.8 mW at partial load, and the registers and logic of the every-pixel units are what is left over the specification's bound.

Partial-load power history
--------------------------

The release 1.0 column above comes from ``make own-checks`` on the final database and extraction of the sixth pass and of the clean-checkout ``make signoff`` of 75ffc56 (``sixth_pass_power.txt``). Partial load was 62.6 % there, and idle passed at 9.1 %. Six earlier attempts each stayed above the 45 % limit. Each was measured on its own tree database with wires estimated from placement:

========  ===================================================  ==============  ========================
Attempt   Change                                               Partial / full  Record
========  ===================================================  ==============  ========================
1         line-buffer pair gates and a leaner estimator delay  60.4 %          ``power_attempt1.rst``
2         smaller clock buffers (2a, 2b, 2c)                   59.0 to 60.4 %  ``power_attempt2.rst``
3         clock tree without latency balancing                 57.4 %          ``power_attempt2.rst``
4         designed clock tree                                  59.2 %          ``power_attempt4.rst``
5         line buffer, window, output and register file RTL    57.6 %          ``power_attempt5.rst``
6         estimator and normalizer RTL                         58.7 %          ``power_attempt6.rst``
========  ===================================================  ==============  ========================

The combined build of release 1.1's RTL and tree read 53.8 % on its tree database (26.10 mW full, 14.03 mW partial, idle 1.7 %, ``power_combined.rst``), against 60.6 % for release 1.0 built again to the same stage (``baseline_tree_power.txt``). The specification's bound (Power budget) needs ``E + G`` at most 0.82 ``D``, which is 9.3 mW on the combined build against 14.0 mW. What is left is the registers and logic of the units that work on every pixel (10.1 mW), and they hold and compute what the function needs for each pixel.

Partial-load power of each unit on this run's final database against its budget, in % of full load (``release_1_1_power.txt``):

================  ============  ======
Unit              Partial load  Budget
================  ============  ======
estimator         12.96         8.9
line buffer       10.81         8.4
normalizer        10.02         6.2
output            5.60          3.2
input capture     4.37          2.6
window            4.04          2.4
tile statistics   3.76          2.5
gain match        1.82          3.5
register file     0.75          3.5
frame timing      0.69          0.7
memory BIST       0.08          0.1
================  ============  ======

The first seven are over their budgets. The same seven were over on the tree database of the combined build (``power_combined_tree.txt``), and in release 1.0 every unit but the gain match was over (``sixth_pass_power.txt``).

Routed utilization
------------------

``scripts/check_floorplan.py`` in ``make own-checks`` on this run's final database reads 53.40 % against 56 +- 1 %, where release 1.0 had 56.53 % (``sixth_pass.rst``). The outline was fixed at RTL freeze for the release 1.0 RTL and stays, as the power work requires. The power RTL and the designed clock tree have less cell area, so the core is now larger than the logic needs.


ECO steps rewritten for the designed tree
-----------------------------------------

The delay-cell and clock-copy steps rewritten for the designed tree (not on main) were tried on this run's fill-stage database and extraction, in a copy at 4 threads. In the first trial they sized the five copies to their load and took 10 leaf buffers from ``sg13g2_buf_16`` down to ``sg13g2_buf_2`` or ``sg13g2_buf_4``. That sizing left the wire estimator with edited nets, and the round's setup repair stopped with ``EST-0104`` (inconsistent parasitics state). In a second trial a fresh placement estimate before the setup repair, with the extraction read over it, let all five rounds run. Each func round's repair then reported a setup slack that the next extraction did not confirm:

=====  ==========================  ============================
Round  Setup after repair          Setup on the next extraction
=====  ==========================  ============================
1      +0.037 ns                   -0.098 ns
2      +0.060 ns                   -0.073 ns
4      +0.023 ns                   -0.111 ns
=====  ==========================  ============================

With the release's ECO the two figures of round 1 were +0.143 and +0.130 ns. After the second trial's round 4 the worst path was ``u_frame_timing.row_phase[1]`` to ``u_window.g_centre[5].entry[15]`` at -0.111 ns (6 endpoints), with hold at +0.055 ns and the core_clk registers between 2.963 and 3.647 ns at slow (mean 3.275 ns), read by ``make timing`` on the round's extraction. A likely cause is that the fresh estimate makes the repair judge every net it edits on placement wires instead of the extraction, but no run separated this from the effect of the smaller copies. The rewritten steps stay off main, and the release's ECO built this database.

Not run
-------

The kit's density rules were not run. ``signoff run --release`` was not run, because items stay open. The first sign-off run's DRC did not end, and the second run repeated every check on the same database. The first call of ``make signoff`` was not repeated as one command after it was stopped.
