Power attempt 4: a designed clock tree
=======================================

Release 1.0's clock tree is the tree builder's default. ``CTS_BUF_LIST`` is not set, so every tree buffer is ``sg13g2_buf_16`` (15.9 fF input), also at leaves that drive eight clock pins of 2.8 fF, and the latency balancer adds 283 more ``buf_16`` in delay chains of up to 22 buffers. On the baseline (``baseline_tree_power.txt``) the clock network draws 11.99 of 24.61 mW at partial load, and the delay chains alone 3.99 mW. This attempt replaces that tree by one whose buffers are sized to their loads and whose branches are balanced by their structure. The RTL and the placement are those of release 1.0.

Cause of the delay chains
-------------------------

Each clock gate (``sg13g2_slgcp_1``) drove the root of a ``buf_16`` tree of its own. The gate's delay into that load was up to 0.80 ns (``u_gain_match.u_unit_gate``), so branches behind one or two gates arrived 1 to 2 ns after the registers on the free clock and after the registers directly below a unit gate. The balancer matched them by chains of ``buf_16``. With gates that drive sized trees the gate delay is 0.17 to 0.22 ns, and the difference that is left is small enough for a few small delay cells.

Change
------

- ``flow/config.mk``: the tree builder runs with ``-no_insertion_delay -dont_use_dummy_load``, and the cluster size of 8 and buffer distance of 100 um are repeated as flags. The tree's buffer sizes, slew targets, delay cells and balance tolerance are set as ``CLOCK_*`` variables.
- ``flow/pre_cts.tcl``: where a clock net drives both gate clock pins and registers, the registers are moved behind a head buffer of their own at their centroid (10 nets), so that the tree builder keeps them apart from the gates and a delay ahead of them costs one small cell.
- ``flow/clock_tree.tcl`` (sourced by ``flow/post_cts.tcl``): the SRAM branches and gate drive buffers as before; then every tree buffer gets the smallest of ``buf_2``, 4, 8 and 16 that keeps the transition at its loads within 0.12 ns at leaves and 0.06 ns in the trunk at the slow corner, deepest level first with the parasitics estimated again at each level; then each gate clock pin or register-branch head that arrives over 0.1 ns before the core_clk mean gets a short chain of ``dlygate4sd1_1`` or ``dlygate4sd3_1`` (1.4 fF input), in three passes from the root down, and axi_clk is brought to the core_clk mean by the same rule.

The trunk target was first 0.08 ns. At that target the register file's unit-gate enable kept 0.171 ns of setup, and 0.06 ns gave back about 0.1 ns. One pass of delays left ``u_tile_stats`` sums at -0.021 ns, and the third pass removed that miss.

Result
------

Tree databases of the same placed database, ``make cts NUM_CORES=4``, power from ``make -f scripts/power.mk power`` on placement estimates (``power_attempt4_tree.txt``), timing from the flow log and from one OpenROAD session for each corner on ``4_cts.sdc``:

==========================================  ===============  ===============
Figure                                      Baseline         Attempt 4
==========================================  ===============  ===============
full load, standard cells                   40.591 mW        29.084 mW
partial load                                24.605 mW        17.230 mW
idle                                        3.518 mW         1.623 mW
partial / full (limit 45 %)                 60.6 %           59.2 %
idle / full (limit 15 %)                    8.7 %            5.6 %
clock root / unit / stage, partial          2.393 / 4.338 /  0.681 / 1.552 /
                                            5.260 mW         2.420 mW
registers, logic, partial                   6.842, 5.772 mW  6.850, 5.728 mW
tree buffers                                2,285 buf_16     201 buf_16, 584
                                                             buf_8, 771
                                                             buf_4, 742 buf_2
delay cells                                 303 (buf_16,     181 (dlygate)
                                            buf_8)
core_clk mean and spread, slow              3.742, 0.731 ns  3.559, 0.890 ns
core_clk mean and spread, fast              1.827, 0.634 ns  1.727, 0.533 ns
axi_clk mean less core_clk, slow and fast   0.047, -0.132    -0.024, -0.180
                                            ns               ns
worst clock-pin transition, slow            0.829 ns         0.608 ns
setup WNS and TNS after the tree            -0.762, -0.762   -1.076, -1.597
                                            ns               ns
next setup endpoint                         +0.147 ns        -0.521 ns
                                                             (same bus),
                                                             then +0.086 ns
hold WNS after the tree                     +0.098 ns        +0.091 ns
hold buffers                                2,656            2,339
==========================================  ===============  ===============

The tree saves 11.5 mW at full load and 7.4 mW at partial load, and the registers and logic stay within 0.05 mW, as they should on one placement. The ratio moves by 1.4 points only, because the saving falls at both loads: 4.08 mW of the full-load saving is in the gain match, whose stage trees are shut at partial load. This is the case that the specification's bound (Power budget) describes: a smaller tree lowers ``D`` with ``E``.

Tree structure and power by level:

==========  =========================================  =========  ======  ======================  ================
Level       Drives                                     Buffers    Delay   Mean arrival, slow and  Partial and full
                                                                  cells   fast                    load
==========  =========================================  =========  ======  ======================  ================
core root   11 unit-gate clock pins, and a branch to   41         23      gate pins 2.014 and     0.681 mW
            the 107 registers on the free clock                           1.012 ns, registers
                                                                          3.560 and 1.716 ns
core unit   181 stage-gate clock pins and unit         140        150     stage-gate pins 2.926   1.552 and
            register branches                                             and 1.437 ns            1.678 mW
core stage  5,653 registers, 24 SRAM clock pins        1,984      0       registers 3.559 and     2.420 and
                                                                          1.727 ns                4.388 mW
axi         unit gate, 581 registers, 2 on the root    133        8       registers 3.535 and     in the above
                                                                          1.547 ns
==========  =========================================  =========  ======  ======================  ================

What failed or was not run
--------------------------

- ``u_estimator.s4_shortfall[0]`` and ``[1]`` miss setup by 1.076 and 0.521 ns. Both carry the chain of single-load ``rebuffer`` cells that placement leaves on that bus, which the ECO rounds remove (``flow/eco.tcl``). The baseline misses on bit 0 alone.
- The core spread at slow grew by 0.16 ns, from late line-buffer and shadow branches that a delay cannot make earlier. axi_clk lies 0.180 ns before core_clk at fast, within the 0.2 ns of the specification, because it is balanced at the slow corner only.
- 196 clock pins read over 0.12 ns at slow on estimated wires (139 in the baseline). The 120 over 0.15 ns are branch ends that drive sinks over 400 to 1000 um in both trees; after routing the ECO's clock-copy step handles them.
- The ECO's delay-chain step matches the balancer's ``delaybuf`` names and finds nothing on this tree, and its clock copies keep the leaf's size. Both must be derived again for this tree before a routed pass.
- The tree step took 881 s at 4 threads against 237 s at 8 threads for the default tree, because of the repeated parasitic estimates.
- Nothing was routed or extracted, and each setting was built once. The port-skew figures were taken on the registers with a path from a port (212 core and 582 axi), not on sign-off's 1,009.
