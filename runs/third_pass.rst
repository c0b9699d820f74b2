Third pass: ECO rounds on the routed block
==========================================

The routed database of the second pass (``second_pass.rst``: RTL of 59a8dbd, flow of 9c71163 up to ``5_3_fillcell.odb``, 8 threads) taken again through a new ECO stage, ``finish``, the full ``signoff run signoff/enshi_lfm.toml -j 8 --record`` and ``make own-checks``. Synthesis, placement, the tree and the first route were not run again; their inputs are unchanged.

What the second pass's sign-off run showed at its end
-----------------------------------------------------

The second pass's sign-off run was stopped while DRC ran, after the hand-off had landed. Its routing check had ended by then:

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 1235 s
         fail rules/Min_Area/Metal2: 7497 in .../routing/violations.txt: _00047_ at 208.320 459.060 um, ...
         fail rules/Min_Area/Metal3: 1622 ...
         fail rules/Min_Area/Metal4: 765 ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The DRC deck's extra rules had found 51,890 misses of the same kind (M2.d 42,760, M3.d 6,441, M4.d 2,689) in ``extra5.lyrdb``; the other decks that had finished found none. Cause: ``flow/eco.tcl`` of 9c71163 ran OpenRCX on the routed database and wrote the database after it, and OpenRCX drops the patches that the router adds for the minimum-area rule.

Changes (40c1f62, f6282c9)
--------------------------

- Extraction runs in a session of its own (``flow/extract.tcl``), which writes no database. The ECO reads its parasitics from files.
- The ECO runs in three rounds (``make eco``): ``5_4_eco`` in func on the extraction of ``5_3_fillcell`` (or on a sign-off run's parasitics named by ``ECO_SPEF_DIR``), ``5_5_eco`` in func on the extraction of ``5_4_eco``, and ``5_6_eco``, hold only, in the shift mode's own constraints, whose register ports count from the core_clk tree's mean arrival. The func rounds time them from the axi_clk tree's, which is where the shift-mode hold miss (-0.013 ns, ``s_axil_wdata[17]``) came from.
- In each func round, before timing repair: rebuffer chains of four or more are taken out (``flow/rebuffer_chains.tcl``, shared with the placement repair); register clock pins over 0.15 ns at either corner move, with the farther sinks of their leaf on the same side, to a new ``sg13g2_buf_8`` halfway between the leaf driver and those sinks; an SRAM output over 58 fF gets its one repeater moved halfway to the pin; the driver of a transition over 2.2 ns is sized up by one step.
- Buffer removal stops the incremental global router with ``GRT-0703`` (no route segment at a pin) when it comes after ``global_route -start_incremental``, so it comes before and its nets lose their wires. In the run of 40c1f62 the clock splits also came before the start. Sign-off then found both new clock nets open (routing: ``eco54_clock_split_4_out`` and ``eco54_clock_split_0_out`` do not reach all their pins; LVS: in 6 and 3 pieces), because the incremental router had never given them a global route. The splits and repeater moves now come after the start.
- ``scripts/power_report.py`` counts an output pin on no net (the tree's ``clkload`` dummy loads) as unloaded. It had counted all 292 such pins as loaded drivers without parasitics, which made the power and BIST-power checks end FAIL.

Run of 40c1f62
--------------

The ECO of 40c1f62 (with the clock splits ahead of the incremental router's start) on own extraction, slow corner with 1.12 times the capacitance, fast with 0.88:

==================  ============  ===========  ==========================================================
Stage               Setup ns      Hold ns      Notes
==================  ============  ===========  ==========================================================
extraction of       -0.787        -0.076       TNS -3.186; the sign-off run's parasitics of the second
``5_3_fillcell``                               pass gave the same three figures
round 1 (func)      +0.136        +0.034       60 chain buffers out, 6 clock branches, 5 SRAM output
                                               repeaters moved, ``fanout23043`` to ``buf_2``, 5 cells
                                               resized, 2 pin swaps, 6 hold buffers; 1,918 nets routed
                                               again, one antenna round
round 2 (func)      +0.136        +0.038       1 clock branch, 1 repeater moved, no setup or hold miss
round 3 (shift)     +0.136        +0.038       1 hold buffer (shift: +0.024 before, +0.038 after)
==================  ============  ===========  ==========================================================

Each round's route ended with 0 violations and 0 antenna violations. The three rounds took 50 minutes with extraction, ``finish`` 6 minutes. ``make timing STAGE=6_final`` on the nominal ``6_final.spef`` read setup +0.309 ns and hold +0.037 ns in func.

Its sign-off run passed slack, electrical and clocks (each with the note that its pending row can go) and failed routing and LVS on the two open clock nets only; no minimum-area miss was left. Its DRC had not ended when the fixed ECO was started.

Run of the fixed ECO
--------------------

``make eco`` of f6282c9 from ``5_3_fillcell``, then ``make finish``, both with 8 threads (54 minutes and 7 minutes; the sign-off run of 40c1f62 ran beside the ECO):

==================  ============  ===========  ==========================================================
Stage               Setup ns      Hold ns      Notes
==================  ============  ===========  ==========================================================
round 1 (func)      +0.138        +0.036       the same edits as in the run of 40c1f62, 6 hold buffers;
                                               1,918 nets routed again, one antenna round (2 diodes)
round 2 (func)      +0.138        +0.038       2 clock branches (below the first round's splits 3 and
                                               4), 2 SRAM output repeaters moved, no setup or hold miss
round 3 (shift)     +0.138        +0.038       1 hold buffer (shift: +0.023 before)
==================  ============  ===========  ==========================================================

Every route ended with 0 violations and 0 antenna violations. ``make timing STAGE=6_final`` on the nominal ``6_final.spef``: setup +0.306 ns, hold +0.041 ns in func; cells: buffer 8,386, clock buffers 2,248, balance 18, delay 269, logic 37,076, SRAM clock 10, tie 890, in all 48,897 standard cells without fill, taps and diodes (second pass 48,949).

Sign-off
--------

``signoff run signoff/enshi_lfm.toml -j 8 --record`` on the GDS of f6282c9, with the pending rows of the second pass still in ``signoff/pending``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 704 s
   PASS  lvs          11 of 11 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1078 s
   PASS  parasitics   3 of 3 items passed, 354 s
   FAIL  slack        63 of 64 items passed, 367 s
         fail pending/*: nothing fails under the pending row enshi_lfm:slack: remove the row
   FAIL  electrical   28 of 29 items passed, 356 s
         fail pending/*: nothing fails under the pending row enshi_lfm:electrical: remove the row
   FAIL  clocks       21 of 22 items passed, 622 s
         fail pending/*: nothing fails under the pending row enshi_lfm:clocks: remove the row
   OPEN  mutants      1 of 2 items passed, 1070 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)

Worst slack in that run's timing (``timing/MODE/CORNER/sta.tsv``): setup +0.138 ns at slow in func and bist, hold +0.038 ns at fast in func and +0.009 ns at fast in shift. The worst transition against its limit was an SRAM's ``A_BIST_EN`` at 0.945 ns (limit 1.0), the largest SRAM output load 57.25 fF (limit 64). The worst register clock pin read 114.06 ps at the typical corner (limit 150), ``u_normalizer.product_low[46]``, in a session of ``openroad`` on ``6_final.odb`` with that run's typical SPEF.

The three rows were then taken out of ``signoff/pending``, and ``signoff run signoff/enshi_lfm.toml --only slack,electrical,clocks -j 4 --out ...`` gave:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 308 s
   PASS  slack        63 of 63 items passed, 308 s
   PASS  clocks       21 of 21 items passed, 527 s
   figures: period_ns=8.68 setup_slack_ns=0.13768 hold_slack_ns=0.009152

DRC had not finished when that run was stopped at the end of its session: on this GDS the parts ``back``, ``front``, ``wells`` and the extra parts 1, 2, 3 and 5 of the deck had ended with 0 misses (extra part 5 holds the minimum-area rules M2.d, M3.d and M4.d), and extra parts 0 and 4 were still running, each on one core. The run before, on the GDS of 40c1f62, was stopped at the same point.

Full sign-off run to its end
----------------------------

``signoff run signoff/enshi_lfm.toml -j 8 --record`` was started again on the same GDS, from a checkout of a9e9a18 with the three pending rows gone, and ran every check to its end:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 351 s
   PASS  electrical   28 of 28 items passed, 346 s
   PASS  clocks       21 of 21 items passed, 762 s
   PASS  lvs          11 of 11 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 11222 s
         note: density was not checked
   OPEN  mutants      1 of 2 items passed, 1002 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
   SIGNOFF OPEN enshi_lfm (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the deck's 862 rules and found no marker. Extra part 0 took 8,424 seconds and part 4 (the latch-up rules LU.c and LU.c1) 10,351 seconds, each on one core. The other seven parts had ended 76 minutes after the deck started. The kit's density rules were not run, since the configuration does not ask for them and the block holds no metal fill. The run wrote ``runs/signoff.csv`` (setup +0.138 ns, hold +0.009 ns, cell area 923,666 um2, 44.84 mW).

Clean rebuild
-------------

``make finish NUM_CORES=8`` from a clean clone of a9e9a18 skipped the placement repair stage, and was stopped in global routing: ``.SECONDARY:`` (added in 40c1f62 to keep the extractions) marks every target as intermediate, and since ORFS's placement had just written ``3_place.odb``, make took it as up to date with ``3_6_place_repair.odb`` missing. The build of this pass predates that line and has the stage (its ``3_place.odb`` equals ``3_6_place_repair.odb``). 896b1ec keeps the extractions with ``.PRECIOUS`` instead. ``make finish NUM_CORES=8`` from a clean clone of 896b1ec then took 2 hours 24 minutes and wrote every database from ``3_6_place_repair.odb`` to ``6_final.odb``, the DEF, the netlist and the SDC byte for byte as in this pass. The GDS and SPEF differ only in their date stamps (the GDS compared record by record with the dates of its library and structure headers left out).

``make views NUM_CORES=4`` in that clone then wrote the hand-off views (GDS, netlist, SPEF, SDC, LEF, and Liberty at the slow and fast corners, each corner in a session of its own). It ran ``finish`` again first, because ``make eco`` copies the last round's database over ``5_route.odb`` on every call, and the GDS came out the same once more. The sign-off run and the own checks were not repeated on the clone, since its databases equal the ones they read.

Own checks
----------

``make own-checks NUM_CORES=3`` on ``6_final.odb`` with ``6_final.spef``:

- scan shift: PASS, 8 chains, 6,478 flops
- power: parasitics PASS (373 drivers without parasitics, none with loads); full load 42.789 mW of standard cells and 2.085 mW of SRAMs; idle 8.8 % PASS; partial 62.0 % FAIL (limit 45 %); every-pixel logic 55.6 % FAIL (limit 40 %)
- BIST power: PASS, 0.69 x full load by report_power and 0.78 x by counted SRAM accesses
- clock gates: PASS, 98.32 %; SRAM enables: PASS, at most 40.0 % of any 2,400 clocks; four-state check: PASS
- floorplan: utilization FAIL 60.62 % (56 +- 1 %), aspect PASS 1.501

``make own-checks NUM_CORES=6`` from 896b1ec, on the same database after the full sign-off run, printed the same figures.

Left as it is
-------------

``duplicates`` finds that the nine lines of ``flow/eco.tcl`` that make a clock branch buffer have the shape of ``add_buffer`` in ``flow/post_cts.tcl``. They were not merged into one procedure in this pass, so that the tree stage's script, whose database was not rebuilt, stays as it ran.

Figures before and after
------------------------

===========================  =====================  =====================
Item                         Second pass            Third pass
===========================  =====================  =====================
setup, slow                  -0.294 ns, 2           +0.138 ns
hold                         -0.013 ns (shift)      +0.009 ns (shift)
slew pins over               10, 2.657 ns           none
capacitance pins over        1, 64.25 fF            none (57.25 fF)
clock slew, typ              472.99 ps, 14 pins     pass (114.06 ps)
routing                      9,884 minimum-area     pass
DRC                          51,890 (M2.d, M3.d,    pass, 0 markers
                             M4.d), not finished
LVS                          pass                   pass
power check parasitics       FAIL, 292 drivers      pass
===========================  =====================  =====================
