Release 1.2: clean-checkout make signoff of 628d79d
===================================================

Release 1.2 mends nine defects of release 1.1 at their causes. The frame timing keeps the old frame's last flush row, its width and its ``FRAME_DONE`` across a frame start, and a new frame started in that row's launch clock is no longer lost. The input capture checks a TUSER pixel against its own frame's settings. The gain recurrence starts each line from unity at the line's first flagged pixel. A tile row that finishes just after a frame start is dropped, ``core_rst_n`` refuses statistics reads from its first axi edge, and BIST writes the statistics SRAMs through port B. The frame-timing change was reviewed before it landed (``doc/design_review.rst``, Release 1.2 review), and each mend has a test that failed on release 1.1 (``doc/verification.rst``).

``make signoff NUM_CORES=8`` ran as one command in a fresh clone of 628d79d, with an empty ``build/`` and HOME set to an empty folder. It built the block from the RTL to GDS, wrote the views, ran ``signoff run signoff/enshi_lfm.toml -j 8`` and then the own checks. Two more runs used a copy of the clone with its ``build/flow`` while the sign-off run's DRC went on: ``make own-checks NUM_CORES=4``, and ``signoff run --only`` with every check but lock and DRC, ``-j 4 --record``, which wrote ``runs/signoff.csv``. Both read the same ``6_final.odb``, ``6_final.spef`` and netlists as the clone's own runs.

========================================  ============  ========
Stage                                     Start         Minutes
========================================  ============  ========
synthesis to the fill stage               25 Dec 21:56  35
five ECO rounds                           22:31         29
finish and the views                      23:00         7
``signoff run``                           23:06         151
own checks of the copy                    23:11         25
own checks of ``make signoff``            26 Dec 01:38  26
========================================  ============  ========

The flow took 71 minutes against 165 for release 1.1, on a machine of the same kind with faster cores.

Layout
------

Synthesis gave 45,053 cells (Yosys), 45,043 as the size check counts them, against its bound of 46,500. Global route ended with 0 overflows and 4,078,476 um of wire. Detailed routing ended with 0 violations and 3,159,423 um of wire. The tree stage's log read setup +0.062 ns and hold +0.093 ns on placement estimates.

The five ECO rounds, each on the extraction of the round before:

=====  =====  ====================  ====================  ===============================================
Round  Mode   Setup before, after   Hold before, after    Changes
=====  =====  ====================  ====================  ===============================================
1      func   -0.088, +0.131 ns     -0.142, +0.070 ns     9 leaf buffers copied, 4 moved to their far
                                                          sinks, 9 clock groups relieved, 5 SRAM output
                                                          repeaters moved, 1 loaded driver sized up,
                                                          36 hold buffers
2      func   +0.125, +0.125 ns     +0.048, +0.072 ns     8 hold buffers
3      shift  --                    -0.084, +0.071 ns     11 hold buffers
4      func   +0.121, +0.121 ns     +0.072, +0.072 ns     1 SRAM output repeater moved
5      shift  --                    +0.066, +0.071 ns     3 hold buffers
=====  =====  ====================  ====================  ===============================================

Sign-off run
------------

The sign-off run's lines:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  bench        17 of 17 items passed, 30 s
   PASS  crossings    4 of 4 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  placement    3 of 3 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 189 s
   PASS  electrical   28 of 28 items passed, 193 s
   PASS  slack        63 of 63 items passed, 200 s
   PASS  corners      15 of 15 items passed, 205 s
   PASS  macros       11 of 11 items passed, 320 s
   PASS  constrained  26 of 26 items passed, 331 s
   PASS  exceptions   3 of 3 items passed, 335 s
   PASS  clocks       21 of 21 items passed, 335 s
   PASS  sdc          31 of 31 items passed, 339 s
   PASS  power        4 of 4 items passed, 442 s
   PASS  routing      6 of 6 items passed, 480 s
   PASS  gatesim      24 of 24 items passed, 514 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  rtl          6 of 6 items passed, 666 s
   OPEN  mutants      1 of 2 items passed, 753 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  lvs          11 of 11 items passed, 914 s
   PASS  drc          3 of 3 items passed, 9076 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN enshi_lfm (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The run ended SIGNOFF OPEN with 28 checks passed and only the mutant score open, and returned 0. DRC passed with 0 markers in every part of the deck. Its longest part was the latch-up rules (LU.c and LU.c1, flat on one thread), 8,582 s, and the whole check took 9,076 s. The record check compared the run's figures with release 1.1's ``runs/signoff.csv`` of the clone and found all 17 within 2 %. The file now holds release 1.2's figures from the ``--record`` run on the copy.

Setup is +0.121 ns at slow in func and bist (``s_axis_tuser`` to the register file's core unit gate, on the port's budget), and hold +0.072 ns at fast in func, bist and shift, where the ECO's hold margin of 0.07 ns sets it. Every slack at each corner is in ``runs/signoff.csv`` and the worst paths of each mode in ``release_1_2_paths.txt``, written by ``scripts/path_summary.py`` from this run's path reports. The register clock arrivals are 3.313 ns for core_clk and 3.388 ns for axi_clk at slow, 0.075 ns apart against the specification's 0.2 ns. The clocks check passes with a clock slew of 110.7 ps at typical and port skew of 0.430 ns on core_clk (``u_line_buffer.u_lb2a.dout[12]``, the last flop of scan chain 5) and 0.173 ns on axi_clk at slow. The static IR drop is 5.68 mV (0.47 %) on VDD and 5.80 mV (0.48 %) on VSS. The integration notes give the arrivals, crossing slacks and window at all three corners, the tap currents and the test figures of this run.

Own checks and power
--------------------

``make own-checks NUM_CORES=4`` on the copy returned 2, and so did the own checks of ``make signoff`` itself (``NUM_CORES=8``), which ended at 02:04 with the same verdict on every line and the same power breakdown and budgets file for file. ``make signoff`` therefore returned 2 while its sign-off run returned 0. Scan shift passed on all 8 chains (6,089 flops, 583 to 787 long), and scan capture passed (4 patterns, 24,356 flop captures, 0 mismatches). BIST on the netlist passed all 16 runs: a healthy run, a stuck cell in each SRAM, the four port-B faults of ``ts0`` and ``ts1``, and the frame after the exit (918 pixels at 4838 clocks). Each fault set its own macro's bit. BIST power is 0.81 times full load by report_power and 0.92 times with the SRAM accesses counted, against 1.25. Clock-gate coverage is 99.90 % (6,083 of 6,089 flops, 12 unit gates and 193 stage gates), the SRAM enables pass (at most 40.0 % of any 2,400 clocks, none between frames), and no control output is unknown after reset.

Standard-cell power at the typical corner on the final database with extracted wires (``release_1_2_power.txt``):

==============  ====================  ====================
Workload        Release 1.1           Release 1.2
==============  ====================  ====================
Full load       28.86 mW              28.54 mW
Partial load    15.85 mW (54.9 %)     16.05 mW (56.3 %)
Idle            0.62 mW (2.1 %)       0.60 mW (2.1 %)
==============  ====================  ====================

Idle passes. Partial load fails at 56.3 % against 45 %, 1.4 points above release 1.1. Full load fell by 0.33 mW, mostly in the gain match (12.28 against 12.83 mW), whose recurrence register is no longer clocked at every line start. Partial load rose by 0.20 mW. The frame timing's new output context counts on every output clock and takes the unit from 0.69 % to 0.96 % of full load at partial load, over its budget of 0.7 % (design review row N2). The normalizer reads 11.41 % against 10.02 % in release 1.1 with unchanged RTL, so part of the change is placement and tree, not RTL. Eight units are over their partial-load budgets: the estimator, line buffer, normalizer, output, input capture, tile statistics, window and, new in this release, the frame timing. The gain match, register file and memory BIST are within theirs.

The floorplan check passes every item but utilization, 53.66 % against 56 +- 1 % in the outline fixed at RTL freeze.

Not run
-------

The kit's density rules were not run. ``signoff run --release`` was not run, because items stay open. Fault coverage is not measured.
