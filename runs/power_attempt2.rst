Power attempts 2 and 3: clock buffer sizes and the latency balancer
====================================================================

Half of the partial-load power in ``power_breakdown.rst`` is the clock network, and attempt 1 left the tree itself as the next place to look. Both attempts here change only flow settings or ``flow/post_cts.tcl`` and keep the RTL. Each was built with ``make cts`` from the placed database of the fifth pass and judged on its tree database against the fifth pass's own tree database of the same placement with the committed flow settings (the baseline). Neither moves the partial-load ratio near the specification's 45 %, and the reason is given below.

The tree as built
-----------------

The tree builder picks its buffer itself when ``CTS_BUF_LIST`` is not set. In the baseline it chose ``sg13g2_buf_16`` (17.0 fF input) as root, sink and characterization buffer, so every tree buffer is that size, even a leaf that drives eight flop clock pins of 2.8 fF. The per-instance power of the baseline's power check, grouped by cell name and class, gives at partial load:

=====================================  ======  ===========  =====================
Clock cells                            Count   Class        Partial load
=====================================  ======  ===========  =====================
tree buffers below two gates           1,883   clock_stage  4.836 mW
tree buffers below one gate            252     clock_unit   1.569 mW
balancer delay buffers                 209     clock_unit   2.537 mW
balancer delay buffers                 74      clock_root   1.350 mW
tree buffers above every gate          44      clock_root   0.879 mW
clock gates (``sg13g2_slgcp_1``)       193     both         0.436 mW
=====================================  ======  ===========  =====================

The delay buffers come from the tree builder's latency balancing (``CTS-0033``, 283 inserted, all ``sg13g2_buf_16``). They form chains on the branches that pass fewer gates. The longest chain has 22 buffers, from the core clock multiplexer to the register branch of the root net, which holds the register file's ungated flops. The chains behind the unit gates' drive buffers hold 8 to 14 buffers and lead to the registers directly below a unit gate, which are matched to those below a stage gate. The root chains run at every load, idle included, and the unit-level chains whenever their unit gate is open.

Changes
-------

Attempt 2 makes the clock buffers smaller. It was built in three steps:

- 2a: ``CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8``. The tree builder then used ``sg13g2_buf_8`` (8.6 fF input) for root, sinks and delay buffers. It used the smaller two only as dummy loads, so the list acts as a choice of one size.
- 2b: 2a, and in ``flow/post_cts.tcl`` each leaf buffer (a tree buffer whose loads are only sequential clock pins and dummy loads) is set to the smallest of ``sg13g2_buf_2``, 4, 8 and 16 that keeps its clock pins under 0.12 ns at the slow corner on the scaled placement estimates. The step runs after the constraints are read again, so the clocks are propagated and the axi balancing that follows sees the new latencies. It sized 1,380 leaves: 569 to ``buf_2``, 657 to ``buf_4``, 109 to ``buf_8`` and 45 to ``buf_16``.
- 2c: ``CTS_BUF_LIST = sg13g2_buf_4`` and the leaf sizing of 2b, so that the delay buffers shrink with the tree.

Attempt 3 builds the tree without the latency balancer: ``CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8 -no_insertion_delay``, which repeats the committed settings as flags. No delay buffers are inserted. The axi balancing of ``flow/post_cts.tcl`` still runs.

Result
------

Power from ``make -f scripts/power.mk power`` on each ``4_cts.odb`` with wires estimated from placement, typical corner, func mode. Timing from an OpenROAD session for each corner (a script kept outside the project) on ``4_cts.odb`` and ``4_cts.sdc`` with the scaled placement estimates of ``flow/wire_rc.tcl``: setup at the slow corner, hold at the fast one, clock arrivals from the worst rising arrival at each register clock pin, transitions from ``slew_max`` at each register clock pin. The setup and hold figures equal the last ``report_worst_slack`` lines of each ``4_1_cts.log``.

==========================================  ==========  ==========  ==========  ==========  ==========
Figure                                      Baseline    2a          2b          2c          3
==========================================  ==========  ==========  ==========  ==========  ==========
full load, standard cells                   40.591 mW   32.385 mW   30.906 mW   28.491 mW   37.181 mW
partial load                                24.605 mW   19.176 mW   18.672 mW   16.823 mW   21.353 mW
partial / full (limit 45 %)                 60.6 %      59.2 %      60.4 %      59.0 %      57.4 %
idle / full (limit 15 %)                    8.7 %       7.0 %       7.3 %       6.1 %       7.2 %
every unit but gain match (limit 40 %)      58.4 %      57.0 %      58.2 %      56.9 %      55.3 %
clock root, partial                         2.393 mW    1.276 mW    1.303 mW    0.820 mW    1.568 mW
clock unit level, partial                   4.338 mW    2.280 mW    2.223 mW    1.362 mW    1.826 mW
clock stage level, partial                  5.260 mW    3.003 mW    2.535 mW    1.997 mW    5.259 mW
registers, partial                          6.842 mW    6.840 mW    6.839 mW    6.818 mW    6.830 mW
logic, partial                              5.691 mW    5.692 mW    5.690 mW    5.747 mW    5.810 mW
delay buffers                               283         278         278         292         0
delay buffers, partial                      3.887 mW    1.950 mW    1.942 mW    1.017 mW    none
gain-match stage clock, full                5.562 mW    3.033 mW    2.124 mW    1.602 mW    5.562 mW
hold buffers inserted after the tree        2,656       963         2,660       870         1,586
setup WNS after the tree                    -0.762 ns   -0.949 ns   -0.872 ns   -0.800 ns   -1.027 ns
next setup endpoint                         +0.147 ns   +0.154 ns   +0.207 ns   +0.004 ns   -0.356 ns
setup TNS                                   -0.762 ns   -0.949 ns   -0.872 ns   -0.800 ns   -10.149 ns
hold WNS after the tree                     +0.098 ns   +0.100 ns   +0.096 ns   +0.084 ns   +0.081 ns
core_clk mean register arrival, slow        3.932 ns    3.912 ns    3.950 ns    4.695 ns    3.840 ns
core_clk arrival spread, slow               0.768 ns    0.986 ns    1.093 ns    1.610 ns    2.781 ns
core_clk arrival spread, fast               0.665 ns    0.619 ns    0.609 ns    0.671 ns    1.483 ns
axi_clk arrival spread, slow                0.188 ns    0.174 ns    0.207 ns    0.213 ns    1.269 ns
clock pins over 150 ps, slow                115         146         113         121         101
worst clock pin transition, slow            0.829 ns    0.750 ns    0.665 ns    0.786 ns    0.829 ns
==========================================  ==========  ==========  ==========  ==========  ==========

Smaller buffers cut the clock network's power by 5.4 to 7.8 mW at partial load and by 8.2 to 12.1 mW at full load, but the ratio moves by 1.6 points at most. The saving falls at both loads. The leaf sizing of 2b saves mostly in the gain match's stage trees (3.03 mW in 2a and 2.12 mW in 2b at full load), which are shut at partial load, so it raises the ratio from 59.2 % in 2a to 60.4 %. The delay buffers sit at the root and below the unit gates, which run at every pixel, so removing them (attempt 3) lowers the ratio most, to 57.4 %.

The classes that the attempts do not touch vary little between the five trees, the registers by 0.024 mW and the logic by 0.12 mW at partial load, because all five start from one placed database. The partial-load power of 2b is 0.50 mW below that of 2a, which is about the difference between two tree builds that attempt 1 saw, and the ratio of 2b differs from the baseline's by 0.2 points, less than the 0.5 points between two trees in attempt 1.

Timing after the tree:

- The worst setup endpoint is ``u_estimator.s4_shortfall[0]`` in every tree. Its path carries a chain of 44 single-load ``rebuffer`` cells in from the placed database. Its slack spans -0.762 to -1.027 ns over the five trees with the skew between two estimator stage gates, so the next endpoint is the better measure of a tree.
- 2a and 2b keep the next endpoint at +0.154 and +0.207 ns and hold at the repair margin. Their core spread grows by 0.22 and 0.33 ns at the slow corner and shrinks slightly at the fast one.
- 2c adds 0.76 ns of mean latency at the slow corner, because ``buf_4`` stages are slower. The register file's core unit gate enable then meets setup by +0.004 ns, since the gate is clocked early in the tree and its enable registers late.
- Attempt 3 leaves the ungated and unit-level registers up to 2.8 ns early. Setup repair then fails 73 endpoints against its margin (TNS -10.149 ns), among them ``u_regs.bist_busy_q`` at -0.356 ns and ``u_regs.stats_valid`` at -0.330 ns. The axi registers spread by 1.27 ns. This costs more than the 3.3 mW it saves at partial load.
- The clock pins over 150 ps are branch ends of the tree that drive registers over long wires (the worst is ``u_regs.frame_height[0]`` below the shadow gate). They are present in every tree, the baseline included, and the tree stage does not repair them.

Of the flow changes, 2a (the buffer list alone) lowers the ratio by 1.4 points and leaves the next setup endpoint and hold as they were, at the cost of 31 more clock pins over 150 ps on estimated wires and a worst endpoint 0.19 ns lower within its own range between trees. 2b and 2c save more power but do not lower the ratio further (2b) or take the unit gate enable's margin (2c). Attempt 3 harms setup.

What limits the ratio
---------------------

With a clock network of no power at all, the baseline's other classes would give (6.842 + 5.691 + 0.081) / (12.975 + 9.301 + 0.066) = 12.61 / 22.34 mW = 56.5 % of full load. That is the lowest ratio any clock tree can reach on this RTL. The smaller the tree, the closer the ratio comes to it, and 2c already draws only 4.18 mW of clock at partial load. The remaining partial-load power is the registers of the every-pixel units (6.8 mW, flop clock pins below open gates and their data) and their logic (5.7 mW). Meeting 45 % needs these to fall, which is RTL work in the every-pixel units, not tree work.

Weaknesses
----------

- Power and timing are on estimated wires at the tree stage. No attempt was routed or extracted, and the ECO rounds' clock slew repair would upsize some of the small leaves of 2b and 2c after routing.
- Each setting was built once. The tree-to-tree difference is taken from the untouched classes of these five trees and from attempt 1, not from a rebuild with the same settings.
- The leaf target of 0.12 ns is on the slow corner's estimates only. The leaf sizing of 2b and 2c stops the flow with ``FLW-0976`` when it finds no leaf buffer (seen on ``3_place.odb``, which has no tree). That error was added after the runs, whose code was otherwise the same.
- ``report_clock_skew`` was not used, because it counts the clock gates' pins (2.94 ns for core_clk in the baseline). The arrival spread counts registers that share no path.
- The hold buffer count after the tree varies from 870 to 2,660 between trees, with little effect on the logic class.
- The tree builder's 319 dummy loads (``-dont_use_dummy_load``) and a different ``CTS_BUF_DISTANCE`` were not tried.

The partial-load ratio and the every-pixel figure stay open in ``signoff/pending``.

Commands
--------

- ``make cts NUM_CORES=3 CTS_BUF_LIST="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8"`` (2a), in a build folder of its own that held the placed stages of the fifth pass. ``make -n`` showed only ``do-4_1_cts`` and ``do-4_cts``.
- ``make cts NUM_CORES=2 CTS_BUF_LIST="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8"`` with the leaf sizing in ``flow/post_cts.tcl`` (2b), and ``make cts NUM_CORES=2 CTS_BUF_LIST="sg13g2_buf_4"`` with it (2c).
- ``make cts NUM_CORES=2 CTS_ARGS="-sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8 -no_insertion_delay"`` (3).
- Each tree stage took 4.1 to 4.6 minutes. The 4_* results were moved aside before the next build.
- For the baseline and each attempt, ``python3 scripts/power_sim.py 4_cts.odb --out SIM --jobs 2`` (``--jobs 1`` for 2b) to hold the thread count, then ``make -f scripts/power.mk power POWER_DB=4_cts.odb POWER_SIM=SIM POWER_REPORT=REPORT``. The models were built in 790 to 862 s at two jobs (2,264 s at one), and every workload ended ``BENCH PASS``. Each power check ends ``FAIL  standard-cell power: 2 failed`` (partial load and every-pixel logic), and idle passes.
