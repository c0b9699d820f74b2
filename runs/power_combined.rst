Power attempts 4 to 6 combined
==============================

This build joins the designed clock tree of attempt 4 with the RTL of attempts 5 and 6, as reviewed (``doc/design_review.rst``, Power review). Two changes of attempt 6 are left out, the normalizer's merged multiply and the second unit gate of the tile statistics, because they cost timing or saved nothing (``power_attempt6.rst``). It was built from synthesis with ``make cts NUM_CORES=8`` (``power_combined_tree.txt``), in the same outline and with the committed flow otherwise.

Result
------

==========================================  ===============  ===============
Figure                                      Baseline         Combined
==========================================  ===============  ===============
full load, standard cells                   40.591 mW        26.099 mW
partial load                                24.605 mW        14.029 mW
idle                                        3.518 mW         0.445 mW
partial / full (limit 45 %)                 60.6 %           53.8 %
idle / full (limit 15 %)                    8.7 %            1.7 %
clock network, partial                      11.991 mW        3.575 mW
registers, partial                          6.842 mW         5.119 mW
logic and SRAM-bus repeaters, partial       5.772 mW         5.335 mW
gain match, full less partial (``D``)       15.118 mW        11.400 mW
every other unit, partial (``E``)           23.722 mW        13.550 mW
units within their budget                   gain match       gain match,
                                                             register file,
                                                             frame timing,
                                                             memory BIST
==========================================  ===============  ===============

By unit at partial load, in mW (baseline, combined): estimator 5.732, 3.452; line buffer 5.085, 2.448; normalizer 3.791, 2.867; output 2.035, 1.477; register file 2.070, 0.185; input capture 1.489, 0.913; tile statistics 1.590, 1.009; window 1.361, 0.998; frame timing 0.463, 0.182; gain match 0.883, 0.479; memory BIST 0.106, 0.020.

The changes save 36 % of full-load and 43 % of partial-load power, and idle falls to 0.45 mW. The ratio stays at 53.8 %, 8.8 points above the limit. The specification's bound (Power budget) needs ``E + G`` at most 0.82 ``D``, 9.3 mW here, against 14.0 mW. The clock network is now a quarter of partial-load power. What is left is the registers and logic of the units that work on every pixel, 10.1 mW of ``E``: the estimator's and normalizer's arithmetic (2.87 and 2.26 mW of registers and logic), the output's equal-length delay (1.09 mW), the window's selection logic (0.63 mW) and the line buffer's word and read registers (1.43 mW). These hold and compute what the function needs for every pixel at one pixel a clock, so after three attempts the target is recorded as missed with this figure, and the release goes ahead on it.

Timing after the tree, from ``make timing STAGE=4_cts`` (func mode, placement estimates): setup +0.217 ns (``s_axis_tuser`` to the register file's core unit gate), hold +0.036 ns at fast, core_clk registers at 3.246 ns mean (2.970 to 3.657 ns) at slow and axi_clk at 3.404 ns, 0.158 ns apart against the specification's 0.2 ns. The flow's own report after its repair, on wires scaled by 1.2, reads -0.172 ns on the same gate enable, which the repair left at -0.132 ns. That path was +0.273 ns on the baseline and +0.268 ns with the designed tree alone, so the register file's change costs it about 0.4 ns.

What failed or was not run
--------------------------

- Global routing of this build ends with 155 overflows (``GRT-0116``): 28 on Metal3, 21 on Metal4 and 106 on Metal5, in the channels beside the statistics pair (x 300 to 500 um, y 200 to 400 um) and south of the gain match (x about 1000 um). The nets there are the statistics SRAMs' data and address, ``in_data``, the normalizer's and the register file's status registers. The designed tree on the release placement (attempt 4) routes with 0 overflow. The RTL of attempt 5 and of attempt 6, each rebuilt from synthesis with the release tree at 4 threads, end with 2 overflows (Metal5, at x 1015 um, y 270 um, among the register file's clock and settings nets) and 3 overflows. Each RTL change alone leaves the channels at their capacity, and together with the new tree they overflow. In every build that overflows, the overflowed cells of the routing grid lie in narrow columns at x 381 to 389 um and 1015 to 1022 um, across y 200 to 400 um. These are the positions of two TopMetal1 straps of the core grid (pitch 90 um from an offset of 20 um, ``flow/pdn.tcl``), whose via stacks down to the Metal1 rails take horizontal tracks on Metal2 to Metal5 at every rail. The south part of the block carries the most horizontal wire there, between the west inputs, the statistics pair and the register file, so the RTL changes, which move logic in that band, tip two strap columns over. The cause is open and must be read and fixed before the full pass, which was therefore not started.
- The ECO's delay-chain and clock-copy steps were rewritten for this tree in a working copy and tried on this tree database only, where the delay step found no delay cell above the 175 late port registers (line-buffer read registers behind the address gates) and the copy step cleared 41 clock pins over 0.15 ns but left hold at -0.045 ns before the round's hold repair. That code was not run on a routed database and did not land, so the ECO on main is still that of the release 1.0 tree. Nothing was routed or extracted.
- Mutants on this RTL (``signoff run --only design,bench,mutants,coverage -j 4``): 23 of 30 caught, as on release 1.0, with survivors 6, 12, 19, 24, 25, 26 and 32. Bench 17 of 17 and coverage pass.
- Each build was made once.

The overflow was later traced to the band between the statistics SRAMs as a whole, and a band of 120 um routed this build's netlist with none (``statistics_band.rst``).
