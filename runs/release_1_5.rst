Release 1.5: make signoff of f3834ff
====================================

Release 1.5 is release 1.4 with the two clock trees balanced on the routed wires. The tree stage balances the trees on estimated wires, and the clock port nets from the south pins up to the clock multiplexers, about 760 um (core_clk) and 400 um (axi_clk) long and driven from outside the block, are routed freely. In release 1.4 their new routes left the mean register clock arrival of axi_clk 0.283 ns after core_clk's at the slow corner, against the specification's 0.2 ns (``release_1_4.rst``, Clock trees). Each func ECO round now takes both means on its own extracted wires at the slow corner and, where one tree lies more than 0.1 ns before the other, delays that tree at its root, between its multiplexer and its first buffer (``flow/eco.tcl``, ``balance_clock_roots``). ``make clock-balance`` checks the 0.2 ns at the slow, typical and fast corners on the final database and is part of ``make own-checks`` (``scripts/clock_balance.py``, ``doc/verification.rst``, Clock-tree balance). RTL, constraints, placement, tree stage, global and detailed route are release 1.4's.

Build
-----

Both builds ran with HOME set to an empty folder.

1. A fresh clone of 6372f8c took release 1.4's results up to the fill stage (``5_3_fillcell.odb`` and its extraction) from release 1.4's ``make signoff`` clone. 6372f8c changes no input of those stages: it adds the ECO step, the ECO's setting ``ECO_CLOCK_BALANCE`` and the own check, and moves ``add_buffer`` of the tree stage into ``flow/clock_cells.tcl`` unchanged. ``make signoff NUM_CORES=8`` rebuilt it from the first ECO round on, wrote the views and started ``signoff run signoff/enshi_lfm.toml -j 8``. The run's parasitics check failed (0 of 3): the extraction split ``tie_hi_82_out``, a tie net to the mask pins ``A_BM[8]`` to ``A_BM[11]`` and ``A_BIST_BM[8]`` to ``A_BIST_BM[11]`` of ``u_line_buffer.u_lb2a`` and their eight diodes, into two parts, the tie cell's with the pins of bits 8 and 9 and the other with those of bits 10 and 11. The last ECO round had routed the net with a Via2 inside a straight Metal2 segment, at x 1548.00 um, y 1512.00 um, so the metal is joined, but OpenRCX joins a via only at a point of a segment. The flow's own extraction of that round splits it the same way, while every earlier round's and release 1.4's extraction split no net. The run and the own checks of its copy were stopped.
2. f3834ff adds ``scripts/spef_nets.py``, which lists the nets whose SPEF resistors leave pins apart, and stage ``5_9_wires`` (``flow/reroute_nets.tcl``), which routes those nets of the last round's extraction again; the extraction of the result must split none. A fresh clone of f3834ff took build 1's results up to the last ECO round, and ``make signoff NUM_CORES=8`` rebuilt it from ``5_9_wires`` on, wrote the views and ran ``signoff run signoff/enshi_lfm.toml -j 8``. This database is release 1.5.

========================================  ============  ========
Stage                                     Start         Minutes
========================================  ============  ========
five ECO rounds (build 1)                 27 Dec 11:52  50
``5_9_wires`` and its extraction          13:17         6
finish and the views                      13:23         7
``signoff run``                           13:30         148
own checks of a copy                      13:32         54
========================================  ============  ========

Layout
------

=====  =====  ====================  ====================  ===============================================
Round  Mode   Setup before, after   Hold before, after    Changes
=====  =====  ====================  ====================  ===============================================
1      func   -0.642, +0.062 ns     -0.027, +0.071 ns     core_clk delayed at its root by one
                                                          ``sg13g2_dlygate4sd2_1`` (means 3.395 and
                                                          3.684 ns before), 6 rebuffer-chain buffers
                                                          out, 7 leaf buffers copied, 2 SRAM output
                                                          repeaters moved, 1 loaded driver sized up, 5
                                                          cells sized up, 4 pin swaps, 49 hold buffers,
                                                          529 SRAM diodes placed or moved
2      func   -0.385, +0.056 ns     -0.016, +0.071 ns     means 3.721 and 3.684 ns, no delay; 1 SRAM
                                                          output repeater moved, 2 pin swaps, 1 slow
                                                          stage buffered, 8 hold buffers, 295 SRAM
                                                          diodes placed or moved
3      shift  --                    +0.012, +0.070 ns     5 hold buffers, 273 SRAM diodes moved
4      func   +0.088, +0.088 ns     +0.071, +0.071 ns     means 3.722 and 3.684 ns, no delay; 273 SRAM
                                                          diodes moved
5      shift  --                    +0.071, +0.071 ns     273 SRAM diodes moved
=====  =====  ====================  ====================  ===============================================

The means are the late arrivals at slow in the ECO's session, with the 5 % derate. The last round's detailed route has 2,971,352 um of wire and 0 violations (release 1.4: 2,972,426 um). Stage ``5_9_wires`` routed ``tie_hi_82_out`` again (0 violations, 2,971,356 um), and the extraction of the result splits none of the 47,347 nets. The final database holds 46,656 core cells without fill, decap and antenna cells, with 805,639 um2 of cell area (release 1.4: 46,690 and 806,196 um2), 3,555 SRAM diodes and 121 diodes of the flow's antenna repair.

Sign-off run
------------

The sign-off run's lines:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        17 of 17 items passed, 26 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  crossings    4 of 4 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  placement    3 of 3 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 267 s
   PASS  electrical   28 of 28 items passed, 270 s
   PASS  slack        63 of 63 items passed, 277 s
   PASS  corners      15 of 15 items passed, 288 s
   PASS  grid         7 of 7 items passed, 418 s
   PASS  constrained  26 of 26 items passed, 430 s
   PASS  clocks       21 of 21 items passed, 430 s
   PASS  exceptions   3 of 3 items passed, 430 s
   PASS  sdc          31 of 31 items passed, 438 s
   PASS  routing      6 of 6 items passed, 563 s
   PASS  power        4 of 4 items passed, 570 s
   PASS  macros       11 of 11 items passed, 604 s
   PASS  gatesim      24 of 24 items passed, 653 s
   PASS  rtl          6 of 6 items passed, 783 s
   PASS  ir           2 of 2 items passed, 793 s
   OPEN  mutants      1 of 2 items passed, 902 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); see build
   PASS  lvs          11 of 11 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 8821 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN enshi_lfm (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The run ended SIGNOFF OPEN and returned 0: every check passed but the mutant score, which is open and listed in ``signoff/pending``. DRC passed with 0 markers in every part of the deck in 8,821 s (12,002 s in release 1.4), with the SRAMs as black boxes as before. The parasitics check, which failed on the first build, passes: no net lacks its parasitics. The record check compared the run's figures with release 1.4's ``runs/signoff.csv`` and passed (17 of 17), with a cell area of 825,650 um2, 2,971,400 um of wire and 29.87 mW, so the file keeps release 1.4's figures. The clocks check gives a clock slew of 91.9 ps at typical and port skew of 0.306 ns on core_clk (``u_regs.smooth_shift[2]``, early) and 0.168 ns on axi_clk at slow.

Setup is +0.088 ns at slow in func and bist (``u_output.pointer[3]`` to ``u_output.m_axis_tdata[13]``, with one ``sg13g2_nor2_1`` of 1.229 ns), as in release 1.4. Hold is +0.071 ns at fast in func, bist and shift (``u_line_buffer.g_word[7].low[26]`` to ``u_line_buffer.u_lb3b.dout[24]``). The worst paths of each mode are in ``release_1_5_paths.txt``. The static IR drop is 5.66 mV (0.47 %) on VDD and 5.85 mV (0.49 %) on VSS, as in release 1.4. The views keep the Liberty arcs within the port budgets by 0.398 ns (slow) and 0.130 ns (fast), against 0.411 and 0.111 ns.

The mutant check caught 25 of 30 in the all draw, as in release 1.4, with a different split of the rest: mutant 11 proved equivalent, mutant 13 set aside by the check's rule, and survivors 6, 12, 25, 27 and 28. Release 1.4's run set aside mutant 6 as well and drew 32 to 34 in its place, proving 32 and 33 equivalent, with 34 a survivor. Survivor 6 leaves ``!bist_active`` out of the frame timing's row launch and is answered in ``doc/verification.rst`` (Mutant survivors). The control draw passed with 17 of 20 (survivors 95, 96 and 101, mutant 109 set aside), where release 1.4's run gave 16 of 20.

Clock trees
-----------

``make clock-balance`` (``scripts/clock_balance.py``) on the final databases, the flow's extraction:

==========  ========================================  ========================================
Corner      Release 1.4 (core_clk, axi_clk, apart)    Release 1.5 (core_clk, axi_clk, apart)
==========  ========================================  ========================================
slow        3.220, 3.503 ns, +0.283 ns (FAIL)         3.539, 3.503 ns, -0.036 ns
typical     2.004, 2.184 ns, +0.180 ns                2.203, 2.184 ns, -0.019 ns
fast        1.312, 1.452 ns, +0.140 ns                1.445, 1.452 ns, +0.007 ns
==========  ========================================  ========================================

The check fails on release 1.4 (CLOCK BALANCE FAIL) and passes on release 1.5 (CLOCK BALANCE PASS). ``scripts/clock_arrivals.tcl`` with the SPEF of release 1.5's sign-off run gives the same means at all three corners. The first ECO round put one ``sg13g2_dlygate4sd2_1`` (``clock_root_delay_core_0``) between the core_clk multiplexer and ``clkbuf_0_clk``. It moves the core_clk mean by 0.319 ns at slow, 0.199 ns at typical and 0.133 ns at fast. The later rounds found the trees within 0.1 ns and added nothing.

Balancing the trees moved the margins of the crossings. The slacks of mode func on the sign-off SPEF (``scripts/clock_arrivals.tcl``):

============  ==============  ==============  ==============  ==============  ==============================
Corner        core to axi     core to axi     axi to core     axi to core     axi_clk port edge against
              setup ns        hold ns         setup ns        hold ns         core_clk port edge
============  ==============  ==============  ==============  ==============  ==============================
slow          +0.60           +0.48           +3.65           +0.31           0.31 ns early to 0.48 ns late
typical       +2.57           +0.26           +5.56           +0.16           0.16 ns early to 0.26 ns late
fast          +3.15           +0.11           +6.61           +0.10           0.10 ns early to 0.11 ns late
============  ==============  ==============  ==============  ==============  ==============================

Every crossing keeps positive slack, but the window in which the SoC must place the ``axi_clk`` port edge narrows from 0.27 ns early to 0.14 ns late (release 1.4) to 0.10 ns early to 0.11 ns late, both bounds at the fast corner. With the trees balanced, the hold of both directions ends near the ECO's hold margin of 0.07 ns at fast: the statistics read address, which core_clk copies from the register file (``u_regs`` to ``u_tile_stats.u_ts0.read_addr_q``, +0.10 ns), and ``u_regs.status_q[1]`` from core_clk (+0.11 ns). In release 1.4 the late axi_clk tree gave the axi-to-core holds 0.27 ns. A wider window needs a hold margin on the paths between the two clocks beyond the ECO's 0.07 ns. One trial measured that and was not released: a clone of this release's commit with two lines added to ``constraints/enshi_lfm_flow.sdc`` (``set_clock_uncertainty -hold 0.25`` from core_clk to axi_clk and from axi_clk to core_clk, which only the flow reads) took build 2's results up to the fill stage and ran ``make eco NUM_CORES=8``. Its ECO rounds inserted 136 hold buffers against 62, its last func round read setup +0.075 ns and hold +0.071 ns, and its detailed route has 2,973,217 um of wire. ``scripts/clock_arrivals.tcl`` on its database after ``5_9_wires``, with the flow's extraction (nominal for typical) and the func constraints, gave the trees 0.018 ns, 0.008 ns and 0.014 ns apart at slow, typical and fast, and these crossing slacks:

============  ==============  ==============  ==============  ==============  ==============================
Corner        core to axi     core to axi     axi to core     axi to core     axi_clk port edge against
              setup ns        hold ns         setup ns        hold ns         core_clk port edge
============  ==============  ==============  ==============  ==============  ==============================
slow          +0.66           +0.80           +3.56           +0.60           0.60 ns early to 0.80 ns late
typical       +2.58           +0.46           +5.50           +0.36           0.36 ns early to 0.46 ns late
fast          +3.16           +0.24           +6.57           +0.24           0.24 ns early to 0.24 ns late
============  ==============  ==============  ==============  ==============  ==============================

So a hold margin of 0.25 ns on the crossings in the flow's constraints would give a window of 0.24 ns on each side at fast for 74 more hold buffers. It was not built to GDS or signed off.

Antennas
--------

``make antenna`` in the own checks of the copy found no marker on release 1.5's GDS. The sign-off antenna check, tried again with signoff 1.6d (``signoff run --only antenna`` on the GDS of release 1.4's build 2, release 1.3's flow without the SRAM diodes), passed it with 1 of 1 items in 84 s, where ``make antenna`` finds 10 markers at a ratio of 225.2 inside ``u_lb0b``'s SRAM (``release_1_4.rst``). The pending row ``sram_antennas`` therefore stays.

Own checks and power
--------------------

``make own-checks NUM_CORES=4`` on a copy of the clone without its sign-off, view and check folders returned 2, on the partial-load power ratio, the units' budgets and utilization, as for release 1.4. The clock-balance check passed (above) and the antenna check found no marker. Scan shift passed on all 8 chains (6,091 flops, 583 to 787 long), and scan capture passed (4 patterns, 24,364 flop captures, 0 mismatches). BIST on the netlist passed all 16 runs (``bist_done`` 15,378 clocks after ``bist_en``, each fault in its own SRAM's bit, the frame after the exit with 918 pixels at 4838 clocks). BIST power is 0.82 times full load by report_power and 0.93 times with the SRAM accesses counted, against 1.25. Clock-gate coverage is 99.90 % (6,085 of 6,091 flops, 12 unit gates and 193 stage gates), the SRAM enables pass (at most 40.0 % of any 2,400 clocks, none between frames), and no control output is unknown after reset. The floorplan check passes every item but utilization, 53.90 % against 56 +- 1 % (53.92 % in release 1.4). The own checks of ``make signoff`` itself started after its sign-off run, at 15:58, and had not ended when this record was written, so ``make signoff`` has no status of its own here.

Standard-cell power at the typical corner on the final database with extracted wires (``release_1_5_power.txt``):

==========================  ====================  ====================
Workload                    Release 1.4           Release 1.5
==========================  ====================  ====================
Full load                   27.90 mW              27.91 mW
Partial load                15.65 mW (56.1 %)     15.66 mW (56.1 %)
Idle                        0.58 mW (2.1 %)       0.59 mW (2.1 %)
Frame timing, partial load  0.190 mW (0.68 %)     0.190 mW (0.68 %)
Memory BIST, partial load   0.09 %                0.09 %
Units over their budgets    seven                 seven
==========================  ====================  ====================

Partial load is 56.1 % of full load, over the release's target of 54.9 % and the specification's 45 %. The same seven units are over their budgets, the normalizer by the most (10.86 % against 6.2 %, 4.7 points, against the release's target of at most 4.1). The trunk trial of ``unit_trunk.rst`` was the one attempt at it in this release. For the record of where the rise over the tree stage's estimate comes from, the power check ran on release 1.4's routed database before its ECO rounds (``5_3_fillcell.odb`` with its extraction): 15.63 mW at partial and 27.88 mW at full load, 56.1 %, against 14.83 and 27.15 mW (54.6 %) at its tree stage. The 1.5 points come with the routed wires, not with the ECO rounds.

Not run
-------

The kit's density rules were not run. ``signoff run --release`` was not run, because items stay open. Fault coverage is not measured.
