Power attempt 1: line-buffer pair gates and a leaner estimator delay
=====================================================================

The breakdown of the third pass (``power_breakdown.rst``) put half of the partial-load power in the clock network, with 2.0 mW in the line buffer's tree below its unit gate and 2.8 mW of clock in the estimator. This attempt changed only those two units and was judged on a placed netlist with its clock tree. It did not land.

Change
------

- Line buffer: each SRAM pair got a unit-level gate of its own beside the line buffer's unit gate, open for that pair's requests, reads and writes in flight, BIST and the clock after a reset. Both wrappers of the pair, its address and data gates and its ten request registers hang below it. A third level of gates was not used, because the specification allows two and ``scripts/clock_gates.py`` fails a third.
- Estimator: the column in each entry of the six-stage delay became a first-column bit (62 to 52 bits an entry), the output column is counted, the output row is loaded on a gate of its own, and the scaled-maximum operand register was removed, so the multiplier takes the stored maximum masked by the flag.

The bench passed all twelve runs. Clock gating stayed at 98.30 % of flops, with 16 unit gates above 181 stage gates.

Candidates left out: the estimator's noise-segment registers change on 99.3 % of clocks in the workload scene, because neighboring Bayer colors differ in level; the register file's ungated flops clear through D on the ungated clock so that a one-clock reset reaches them; the window has no side taps at W = 3.

Result
------

``make cts`` in a build folder of its own (3 threads) for the attempt, and ``make -f scripts/power.mk power`` on its ``4_cts.odb`` with wires estimated from placement. The comparison is the frozen RTL's tree database of the fourth pass, which had the stream pins of that pass and neither fix of b1b1694.

=============================  ===========  ===========
Figure                         Frozen RTL   Attempt 1
=============================  ===========  ===========
full load, standard cells      40.107 mW    41.029 mW
partial load                   24.041 mW    24.779 mW
partial / full                 59.9 %       60.4 %
idle / full                    8.5 %        10.6 %
every unit but gain match      57.6 %       57.8 %
clock root, partial            2.291 mW     3.107 mW
clock unit level, partial      4.230 mW     3.954 mW
clock stage level, partial     4.975 mW     5.180 mW
registers, partial             6.878 mW     6.610 mW
setup WNS after the tree       -0.323 ns    -0.726 ns
=============================  ===========  ===========

Below the gates the attempt saved about 0.66 mW at partial load: the line buffer's tree fell from 1.86 mW to 1.39 mW for the unit gate and four pair gates together, whose pairs are open in about 35 % of clocks against 77.5 % for the old unit gate. The root of the tree grew by 0.82 mW at every load, part of it for the four new root-level gates, and the normalizer, whose RTL did not change, moved by 0.52 mW between the two trees. So the saving is smaller than the difference between two tree builds, and far below the 7 mW or more that 45 % needs. The setup misses after the tree were port paths (``s_axis_tuser``, ``core_rst_n``) outside the changed units.

Weaknesses found: a pair gate's enable is not contained in the line buffer's unit gate enable, so a request can open a pair while the unit gate is shut, which the bench does not show to be equal to the old order. A control run of the frozen RTL with the same flow files was not made.

The partial-load ratio stays open in ``signoff/pending``. Further attempts have to take the clock tree itself (root buffers and delay buffers of every load, 2.3 to 3.1 mW, and the stage-level trees) rather than single registers.
