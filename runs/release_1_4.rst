Release 1.4: make signoff of 6ecf314
====================================

Release 1.4 is release 1.3 with an antenna diode (``sg13g2_antennanp``) beside every SRAM input and beside every gate that an SRAM output drives. The SRAMs' abstracts hold none of the macros' own wire and gates, so the flow's antenna repair and the sign-off antenna check judge the nets across an SRAM's edge without them. Measured on the GDS with the macros' layout and with a diode or driver counted only from the metal that joins it, such nets can break the kit's ratio of 200. ``flow/block_diodes.tcl`` places the diodes before global routing (``flow/pre_global_route.tcl``), and each ECO round moves a diode whose gate moved and gives a new gate on an SRAM net its own (``flow/eco.tcl``). ``make antenna`` checks the final GDS with the kit's deck edited that way (``scripts/antenna_check.py``, ``doc/verification.rst``, Antennas at the SRAMs). RTL, constraints, outline, pins and grid are release 1.3's. The bench's ``frame_edges`` run gained two frames of substituted pixels at the carries of the gain's Newton step (e22d5bb).

Builds
------

Both builds ran with HOME set to an empty folder.

1. A fresh clone of e6636ee was built to the tree stage with ``make cts NUM_CORES=8``. The clone was then updated to 6ecf314, which changes no input of the stages up to the tree, and ``make signoff NUM_CORES=8`` rebuilt it from global routing on, wrote the views and ran ``signoff run signoff/enshi_lfm.toml -j 8``. This database is release 1.4. Its first global route (at 2b2c702) stopped at once on ``can't read "::env(MACRO_PLACE_HALO)": no such variable``, since the flow does not pass that variable to the global-route stage, and 6ecf314 fixed it.
2. For comparison, a second clone of e6636ee took the tree stage of build 1 and was built from global routing to GDS with ``make finish NUM_CORES=4``, so with release 1.3's flow and no SRAM diodes, and ``scripts/antenna_check.py`` ran on its GDS at 4 threads. Its detailed route has 2,944,868 um of wire and its last ECO round reads +0.079 ns of setup and +0.072 ns of hold, the figures of release 1.3.

========================================  ============  ========
Stage (build 1)                           Start         Minutes
========================================  ============  ========
synthesis to the tree stage               27 Dec 03:01  17
global route and detailed route           03:20         30
five ECO rounds                           03:52         56
finish and the views                      04:48         11
``signoff run``                           04:59         204
own checks of a copy                      05:00         62
========================================  ============  ========

Layout
------

The diode hook placed 3,472 diodes, one for each SRAM input and each gate on an SRAM output, and the detail placement that follows moved cells by up to 44.1 um. Global route ended with 0 overflows and 3,894,012 um of wire (3,845,973 um in release 1.3), and detailed routing with 0 violations and 2,971,682 um (2,944,868 um). The final database holds 46,690 core cells without fill, decap and antenna cells, with 806,196 um2 of cell area (release 1.3: 46,576 and 805,683 um2), 3,556 SRAM diodes (19,356 um2) and 124 diodes of the flow's antenna repair.

=====  =====  ====================  ====================  ===============================================
Round  Mode   Setup before, after   Hold before, after    Changes
=====  =====  ====================  ====================  ===============================================
1      func   -0.642, +0.062 ns     -0.027, +0.070 ns     6 rebuffer-chain buffers out, 7 leaf buffers
                                                          copied, 2 SRAM output repeaters moved, 1 loaded
                                                          driver sized up, 5 cells sized up, 4 pin swaps,
                                                          50 hold buffers, 83 new SRAM diodes, 446 moved
2      func   -0.469, +0.045 ns     -0.015, +0.070 ns     1 SRAM output repeater moved, 2 pin swaps, 1 slow
                                                          stage buffered, 12 hold buffers, 1 new SRAM
                                                          diode, 294 moved
3      shift  --                    -0.102, +0.071 ns     11 hold buffers, 273 SRAM diodes moved
4      func   +0.086, +0.086 ns     +0.071, +0.071 ns     273 SRAM diodes moved
5      shift  --                    +0.047, +0.071 ns     273 SRAM diodes moved
=====  =====  ====================  ====================  ===============================================

The same 273 diodes are moved in every round from round 3 on. Each lies more than 20 um from its pin after legalization, where the diodes of one SRAM edge crowd, and goes back to its pin before the next legalization. Their nets are routed again in every round in any case, with every other net that has an SRAM pin.

Sign-off run
------------

The sign-off run's lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        17 of 17 items passed, 26 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  crossings    4 of 4 items passed, 106 s
   PASS  placement    3 of 3 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  antenna      1 of 1 items passed, 239 s
   PASS  parasitics   3 of 3 items passed, 288 s
   PASS  electrical   28 of 28 items passed, 288 s
   PASS  slack        63 of 63 items passed, 297 s
   PASS  corners      15 of 15 items passed, 320 s
   PASS  grid         7 of 7 items passed, 389 s
   PASS  exceptions   3 of 3 items passed, 648 s
   PASS  constrained  26 of 26 items passed, 649 s
   PASS  clocks       21 of 21 items passed, 649 s
   PASS  sdc          31 of 31 items passed, 664 s
   PASS  macros       11 of 11 items passed, 684 s
   PASS  routing      6 of 6 items passed, 688 s
   PASS  power        4 of 4 items passed, 695 s
   PASS  gatesim      24 of 24 items passed, 768 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  rtl          6 of 6 items passed, 978 s
   OPEN  mutants      1 of 2 items passed, 1077 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside); see build
   PASS  lvs          11 of 11 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 12002 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 8.2623e+05, recorded as 8.063e+05 (within 1.61e+04)
   SIGNOFF FAIL enshi_lfm (not signed off): 27 passed; failed: record; open: mutants; not applicable: lock, froze

The run ended SIGNOFF FAIL and returned 1. DRC passed with 0 markers in every part of the deck in 12,002 s, its latch-up part last (9,786 s in release 1.3), with the SRAMs as black boxes as before. The mutant score is open. The record check compared the run's figures with release 1.3's ``runs/signoff.csv`` of the clone and failed on cell area, 826,227 against 806,298 um2 (2.5 %), which counts the 3,680 antenna diodes (20,031 um2). Every other check passed. ``signoff run --only`` with every check but lock and DRC, ``-j 4 --record``, on a copy of the clone wrote release 1.4's figures into ``runs/signoff.csv`` (SIGNOFF PARTIAL, 26 passed, the mutant score open). A second ``--only`` run on the copy, with design, size, bench, structure, placement, parasitics, electrical, slack, corners, constrained, exceptions, sdc, routing, power, goals and record at ``-j 6``, passed the record check against the renewed file (16 of 16, SIGNOFF PARTIAL, 16 passed).

Setup is +0.088 ns at slow in func and bist (``u_output.pointer[3]`` to ``u_output.m_axis_tdata[13]``, with one ``sg13g2_nor2_1`` of 1.228 ns). Hold is +0.071 ns at fast in func and bist and +0.061 ns in shift (``s_axil_awaddr[5]`` to ``u_regs.ratio_q[0][14]``). The worst paths of each mode are in ``release_1_4_paths.txt``. The clocks check passes with a clock slew of 91.9 ps at typical and port skew of 0.310 ns on core_clk (``u_regs.smooth_shift[2]``, early) and 0.167 ns on axi_clk at slow. The static IR drop is 5.66 mV (0.47 %) on VDD and 5.85 mV (0.49 %) on VSS. The views keep the Liberty arcs within the port budgets by 0.411 ns (slow) and 0.111 ns (fast).

The mutant draw is release 1.3's, and it caught 25 of 30 again with the same five survivors. The control draw passed with 16 of 20 (survivors 95, 96, 101 and 109), where release 1.3's runs recorded 17 of 20. ``signoff run --only lock,design,bench,mutants -j 3`` with e6636ee's bench, without the new frames of ``frame_edges``, also gave 25 of 30 and 16 of 20 on this machine.

Clock trees
-----------

The balance of the two trees, which release 1.3 met, is missed. ``scripts/clock_arrivals.tcl`` on the final database puts the mean arrival of the axi_clk flops 0.282 ns after that of the core_clk flops at slow (3.503 and 3.221 ns), against the specification's 0.2 ns, and 0.180 ns at typical and 0.139 ns at fast (the sign-off run's SPEF, ``doc/integration.rst``). On build 2, with the flow's own extraction, the same script gives 3.476 and 3.291 ns, release 1.3's figures. The clock paths of the earliest core_clk flop (``u_gain_match.s5_seed[13]``) on the two builds, at slow with the flow's extraction, differ ahead of the tree:

==========================================  ===================  ===================
Step                                        Build 2 (no diodes)  Build 1 (release 1.4)
==========================================  ===================  ===================
``core_clk`` port net, load                 0.173 pF             0.156 pF
``core_clk`` port to multiplexer output     0.728 ns             0.675 ns
``axi_clk`` port to multiplexer output      0.405 ns             0.431 ns
core_clk tree, multiplexer to the flop      2.073 ns             2.067 ns
==========================================  ===================  ===================

The multiplexers stand where they stood, and the tree below them is unchanged. The port nets, about 760 um (core_clk) and 400 um (axi_clk) from the south pins up to the multiplexers, were routed differently in the new layout, and their new wires moved core_clk 0.053 ns earlier and axi_clk 0.026 ns later. The flow does not hold these two nets to a route, and every crossing keeps positive slack at every corner. A fix needs another layout and sign-off run, and is listed in ``signoff/pending`` (``clock_tree_balance``).

Antennas
--------

``scripts/antenna_check.py`` on release 1.4's GDS found no marker, once on the clone at 3 threads (28 minutes) and once in ``make antenna`` of the copy's own checks. On the GDS of build 2, release 1.3's flow without the SRAM diodes, it found 10 markers:

.. code-block:: text

   category Ant.b_Metal3 markers 2 worst ratio 225.2
   category Ant.b_Metal4 markers 2 worst ratio 225.2
   category Ant.b_Metal5 markers 2 worst ratio 225.2
   category Ant.b_TopMetal1 markers 2 worst ratio 225.2
   category Ant.b_TopMetal2 markers 2 worst ratio 225.2
   markers 10
   ANTENNA FAIL

Both gates lie at x 735.4 um, y 1366.6 to 1369.2 um, inside ``u_line_buffer.u_lb0b.u_macro``, so the net is one of that SRAM's inputs, on which the flow's ``check_antennas`` found no fault. Which input it is was not traced.

Own checks and power
--------------------

``make own-checks NUM_CORES=4`` on a copy of the clone without its sign-off, view and check folders returned 2, on the partial-load power ratio, the units' budgets and utilization, as for release 1.3. The own checks of ``make signoff`` itself start after its sign-off run, at 08:23, and had not ended when this record was written, so ``make signoff`` has no status of its own here. Scan shift passed on all 8 chains (6,091 flops, 583 to 787 long), and scan capture passed (4 patterns, 24,364 flop captures, 0 mismatches). BIST on the netlist passed all 16 runs (``bist_done`` 15,378 clocks after ``bist_en``, each fault in its own SRAM's bit, the frame after the exit with 918 pixels at 4838 clocks). BIST power is 0.82 times full load by report_power and 0.93 times with the SRAM accesses counted, against 1.25. Clock-gate coverage is 99.90 % (6,085 of 6,091 flops, 12 unit gates and 193 stage gates), the SRAM enables pass (at most 40.0 % of any 2,400 clocks, none between frames), and no control output is unknown after reset.

Standard-cell power at the typical corner on the final database with extracted wires (``release_1_4_power.txt``):

==========================  ====================  ====================
Workload                    Release 1.3           Release 1.4
==========================  ====================  ====================
Full load                   27.85 mW              27.90 mW
Partial load                15.59 mW (56.0 %)     15.65 mW (56.1 %)
Idle                        0.58 mW (2.1 %)       0.58 mW (2.1 %)
Frame timing, partial load  0.190 mW (0.68 %)     0.190 mW (0.68 %)
Memory BIST, partial load   0.09 %                0.09 %
Units over their budgets    seven                 seven
==========================  ====================  ====================

Partial load is 56.1 % of full load against 56.0 % in release 1.3. The same seven units are over their budgets, the normalizer by the most (10.86 % against 6.2 %), and the frame timing (0.68 %), gain match, memory BIST (0.09 %) and register file stay within theirs.

The floorplan check passes every item but utilization, 53.92 % against 56 +- 1 % (53.45 % in release 1.3), which now counts the SRAM diodes.

Not run
-------

The kit's density rules were not run. ``signoff run --release`` was not run, because items stay open. Fault coverage is not measured.
