Release 1.3: make signoff of 331dc72
====================================

Release 1.3 takes back power that the repairs of release 1.2 added, and keeps every repair of release 1.2. The frame timing frames a row's output from the row phase again. A row that is still leaving when the next row is launched moves the count of its remaining pixels into ``output_count``, which counts only until the next row's first pixel, and the output and window framing registers are clocked only around row starts, ends, launches and cuts (50dd536, ``doc/design_review.rst``, Release 1.3 review). The placement density is 0.70 instead of 0.55, because at 0.55 the placer split the normalizer across the statistics band (edff6ab, ``normalizer_placement.rst``). Each func ECO round now buffers a gate that has no larger size and drives a slow transition on a path that sizing left failing (331dc72). Ports, latency, outline and the testbench are those of release 1.2.

Builds
------

Three builds ran, each with ``NUM_CORES=8`` and HOME set to an empty folder.

1. ``make signoff`` in a fresh clone of 6bbd6a9 (the frame-timing change at density 0.55) built the block to GDS. Its sign-off run failed slack at -0.152 ns on ``u_normalizer.side[2]`` to ``u_normalizer.norm_value[56]``, whose largest step is an ``sg13g2_xor2_1`` of 1.018 ns driving a net across the statistics band, and was stopped after 11 minutes, with the checks that had ended passing. ``make own-checks NUM_CORES=4`` on a copy gave partial load 55.3 % (15.99 of 28.90 mW), the frame timing 0.63 %, the normalizer 3.26 mW and eight checks of the power budgets as in release 1.2 but for the frame timing.
2. ``make signoff`` in a fresh clone of edff6ab (density 0.70) ran through the fourth ECO round. Rounds 2 and 4 left setup at -0.309 and -0.301 ns on ``s_axis_tuser`` to the register file's core unit gate, where the kit's only nand3 (``sg13g2_nand3_1``) drove 61 fF at 0.86 ns and sizing had nothing to size. The run was stopped there.
3. The same clone was updated to 331dc72, which changes ``flow/eco.tcl`` alone, and ``make signoff`` ran again. Make rebuilt from the first ECO round on, since every earlier result was up to date, and went on to the views, ``signoff run signoff/enshi_lfm.toml -j 8`` and the own checks. This database is release 1.3. A clean checkout of 331dc72 builds the same stages before the ECO rounds, because 331dc72 changes no input of them.

========================================  ============  ========
Stage (build 3 unless named)              Start         Minutes
========================================  ============  ========
build 2: synthesis to the fill stage      26 Dec 03:59  41
build 2: ECO rounds 1 to 4                04:40         39
five ECO rounds                           05:20         47
finish and the views                      06:07         9
``signoff run``                           06:15         170
own checks of a copy                      06:11         27
========================================  ============  ========

Layout
------

Synthesis gave 44,878 cells, of which the size check counts 36,119 without buffers and ties, against its bound of 46,500. Global route ended with 0 overflows and 3,845,973 um of wire (4,078,476 um in release 1.2). Detailed routing ended with 0 violations and 2,944,868 um of wire (3,159,423 um). The tree stage's log read setup +0.058 ns and hold +0.083 ns on placement estimates. The final database holds 46,576 core cells without fill, decap and antenna cells, with 805,683 um2 of cell area (release 1.2: 46,985 and 814,370 um2).

The five ECO rounds of build 3, each on the extraction of the round before:

=====  =====  ====================  ====================  ===============================================
Round  Mode   Setup before, after   Hold before, after    Changes
=====  =====  ====================  ====================  ===============================================
1      func   -0.705, +0.061 ns     -0.000, +0.072 ns     6 rebuffer-chain buffers out, 6 leaf buffers
                                                          copied or moved, 3 SRAM output repeaters
                                                          moved, 1 loaded driver sized up, 5 cells sized
                                                          up, 5 pin swaps, 27 hold buffers
2      func   -0.343, +0.081 ns     +0.061, +0.072 ns     1 SRAM output repeater moved, 2 cells sized up,
                                                          5 pin swaps, 1 slow stage buffered
                                                          (``_70025_``, 0.863 ns), 2 hold buffers
3      shift  --                    -0.091, +0.072 ns     3 hold buffers
4      func   +0.079, +0.079 ns     +0.072, +0.072 ns     none
5      shift  --                    +0.054, +0.070 ns     1 hold buffer
=====  =====  ====================  ====================  ===============================================

Round 2's setup after the buffer is read with a wire-load estimate for the two new nets. Round 4, on the extraction of the routed buffer, reads +0.079 ns, and the sign-off run agrees.

Sign-off run
------------

The sign-off run's lines:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        17 of 17 items passed, 22 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  crossings    4 of 4 items passed, 84 s
   PASS  placement    3 of 3 items passed, 101 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 219 s
   PASS  electrical   28 of 28 items passed, 221 s
   PASS  slack        63 of 63 items passed, 227 s
   PASS  corners      15 of 15 items passed, 232 s
   PASS  constrained  26 of 26 items passed, 338 s
   PASS  exceptions   3 of 3 items passed, 339 s
   PASS  clocks       21 of 21 items passed, 339 s
   PASS  sdc          31 of 31 items passed, 340 s
   PASS  macros       11 of 11 items passed, 437 s
   PASS  routing      6 of 6 items passed, 522 s
   PASS  gatesim      24 of 24 items passed, 575 s
   PASS  power        4 of 4 items passed, 590 s
   PASS  rtl          6 of 6 items passed, 729 s
   PASS  ir           2 of 2 items passed, 762 s
   OPEN  mutants      1 of 2 items passed, 864 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   PASS  lvs          11 of 11 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 9786 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       15 of 17 items passed, 0 s
           fail power_mw: 29.805, recorded as 30.501 (within 0.61)
           fail wire_length_um: 2.944e+06, recorded as 3.1601e+06 (within 6.32e+04)
   SIGNOFF FAIL enshi_lfm (not signed off): 27 passed; failed: record; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The run ended SIGNOFF FAIL and returned 1. DRC passed with 0 markers in every part of the deck in 9,786 s, its latch-up part last. The mutant score is open. The record check compared the run's figures with release 1.2's ``runs/signoff.csv`` of the clone and failed on the two figures that this layout moved by more than 2 %: wire length (2,944,404 against 3,160,130 um) and power (29.81 against 30.50 mW). Every other check passed. The file now holds release 1.3's figures from the ``--record`` run on the copy, and a second run on the copy, ``signoff run --only`` with every check but lock, mutants and DRC at ``-j 4``, compared its figures with the renewed file: record passed 16 of 16, and every other check passed (SIGNOFF PARTIAL, 27 passed).

Setup is +0.079 ns at slow in func and bist (``u_normalizer.norm_value[1]`` to ``u_estimator.s1_spread[19]``). The path that builds 2 and 3 repaired, ``s_axis_tuser`` to the register file's core unit gate, has +0.203 ns. Hold is +0.072 ns at fast in func and bist, and +0.053 ns in shift (``s_axil_awaddr[5]`` to ``u_regs.ratio_q[0][14]``). The worst paths of each mode are in ``release_1_3_paths.txt``, written by ``scripts/path_summary.py`` from this run's path reports. The register clock arrivals are 3.291 ns for core_clk and 3.476 ns for axi_clk at slow, 0.185 ns apart against the specification's 0.2 ns (0.075 ns in release 1.2). The clocks check passes with a clock slew of 115.1 ps at typical and port skew of 0.296 ns on core_clk (``u_regs.smooth_shift[2]``, early) and 0.166 ns on axi_clk at slow. The static IR drop is 5.65 mV (0.47 %) on VDD and 5.84 mV (0.49 %) on VSS. The integration notes give the arrivals, crossing slacks and window at all three corners, the tap currents and the test figures of this run.

The mutant draw differs from release 1.2's, because the frame timing's RTL changed. It caught 25 of 30 again. Mutant 6 of the new draw was set aside by the check's rule, and the new survivor 34 holds the estimator's unit gate open, the change that release 1.1's draw numbered 32 (``doc/verification.rst``, Mutant survivors).

Own checks and power
--------------------

``make own-checks NUM_CORES=4`` on a copy of the clone with its ``build/flow`` returned 2, on the partial-load power ratio, the units' budgets and utilization. Scan shift passed on all 8 chains (6,091 flops, 583 to 787 long), and scan capture passed (4 patterns, 24,364 flop captures, 0 mismatches). BIST on the netlist passed all 16 runs: a healthy run, a stuck cell in each SRAM, the four port-B faults of ``ts0`` and ``ts1``, and the frame after the exit (918 pixels at 4838 clocks). BIST power is 0.81 times full load by report_power and 0.93 times with the SRAM accesses counted, against 1.25. Clock-gate coverage is 99.90 % (6,085 of 6,091 flops, 12 unit gates and 193 stage gates), the SRAM enables pass (at most 40.0 % of any 2,400 clocks, none between frames), and no control output is unknown after reset. ``signoff run --only`` with every check but lock and DRC, ``-j 4 --record``, on the same copy wrote ``runs/signoff.csv``. The own checks of ``make signoff`` itself start after its sign-off run, at 09:05, and were still running when this record was written, so they are not reported and ``make signoff`` has no status of its own here. The figures here are the copy's, on the same ``6_final.odb`` and ``6_final.spef``.

Standard-cell power at the typical corner on the final database with extracted wires (``release_1_3_power.txt``):

==========================  ====================  ====================  ====================
Workload                    Release 1.1           Release 1.2           Release 1.3
==========================  ====================  ====================  ====================
Full load                   28.86 mW              28.54 mW              27.85 mW
Partial load                15.85 mW (54.9 %)     16.05 mW (56.3 %)     15.59 mW (56.0 %)
Idle                        0.62 mW (2.1 %)       0.60 mW (2.1 %)       0.58 mW (2.1 %)
Frame timing, partial load  0.199 mW (0.69 %)     0.273 mW (0.96 %)     0.190 mW (0.68 %)
Normalizer, partial load    2.89 mW               3.26 mW               3.03 mW
Tile statistics, partial    1.08 mW               1.22 mW               1.08 mW
Units over their budgets    seven                 eight                 seven
==========================  ====================  ====================  ====================

The frame timing is within its budget of 0.7 % again, at 0.190 mW, and its registers draw 0.067 mW against 0.132 mW in release 1.2. Partial load is the lowest of the three releases, 0.26 mW under release 1.1, but full load fell by 1.01 mW against release 1.1, mostly in the gain match (12.12 against 12.83 mW) and in logic, so partial load is 56.0 % of full load against 54.9 % in release 1.1. The target of at most 54.9 % that this release set out to meet is missed. The statistics unit is back at release 1.1's figure. The normalizer is 0.13 mW over release 1.1's and 0.23 mW under release 1.2's, with 680 of its cells still in the corner west of the statistics pair at the tree stage. The input capture rose to 1.33 mW (1.26 mW in release 1.1, 1.22 mW in release 1.2), mostly in the stage clocks below its data gate (0.524 against 0.454 mW in release 1.2). These clocks already draw 0.500 mW at the tree stage once its clock wires are counted, so the rise comes from the spread of the unit's flops and not from the first ECO round's leaf copies (``clock_trunk.rst``). Seven units are over their partial-load budgets, the same seven as in release 1.1. The frame timing, gain match, memory BIST (0.09 % against 0.1 %) and register file are within theirs.

Other registers that release 1.2 added and that are clocked with the pixels were looked at too. The line-start marks of the gain match (``s1_first`` to ``s11_first`` and the recurrence's ``input_first``) travel with flagged pixels only: 1.5 uW together at partial load and 50 uW at full load in release 1.2. ``line_open`` draws 1.0 uW, ``stats_stale_q`` under 0.1 uW and the two BIST flags of each statistics SRAM wrapper, one flop more a wrapper than in release 1.1, 2.7 uW together. None of them was changed.

The floorplan check passes every item but utilization, 53.45 % against 56 +- 1 % in the outline fixed at RTL freeze (53.66 % in release 1.2).

Not run
-------

The kit's density rules were not run. ``signoff run --release`` was not run, because items stay open. Fault coverage is not measured.
