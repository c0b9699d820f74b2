Fifth pass: the RTL fixes, the third pass's pin plan and a longer ECO
=====================================================================

The RTL of b1b1694 (flush-row and early-start fixes) taken from synthesis to ``finish`` in the fixed outline with the stream pins of the third pass and the south pins spread east of the statistics pair (855bcd3), at 8 threads. The ECO stage then changed twice on the way, and each version ran on the database that the one before had left:

- rounds 1 to 3 (func, func, shift) with ``flow/eco.tcl`` of 8b70099, at 8 threads, followed by ``finish`` and a full ``signoff run signoff/enshi_lfm.toml -j 8 --record`` (the first sign-off run below)
- rounds 4 and 5 (func, shift) with ``flow/eco.tcl`` and the Makefile of f2ec4e2, at 6 threads, on a copy of that build, followed by ``finish``, a second full sign-off run with ``--record`` and ``make own-checks NUM_CORES=4``

A build from the committed files runs all five rounds with the script of f2ec4e2 or later, so it does not repeat this pass byte for byte. The figures of the README and of ``signoff.csv`` are those of the second sign-off run.

Placement to routing
--------------------

==========================  ==========  ==========  =============================================
Stage                       Setup ns    Hold ns     Notes
==========================  ==========  ==========  =============================================
placement repair            +0.009      not run
tree, after its repair      -0.762      +0.098
global route                --          --          0 overflow, 4,385,390 um of wire
==========================  ==========  ==========  =============================================

Each ECO round reads the extraction of the stage before it and reports slack at its start and, on estimated wires for the nets it changed, at its end:

========================  ==================  ==================  ==============================================
Round                     Start (setup/hold)  End (setup/hold)    Changes
========================  ==================  ==================  ==============================================
1 (func)                  -1.093 / -0.127     +0.035 / +0.071     52 rebuffer cells out, 24 leaf buffers copied,
                                                                  2 SRAM repeaters moved, 55 hold buffers
2 (func)                  -0.333 / -0.078     +0.032 / +0.070     4 cells sized, 21 hold buffers
3 (shift, fast corner)    -- / +0.069         -- / +0.071         1 hold buffer
4 (func)                  -0.008 / +0.071     +0.036 / +0.071     2 drivers sized for their load, 1 for setup
5 (shift, fast corner)    -- / -0.036         -- / +0.071         18 hold buffers
========================  ==================  ==================  ==============================================

The worst path at the fill stage ran through a hold buffer of the tree stage that drove 0.221 pF in the fanout of ``u_estimator.est_result[20]``. After round 2 the func setup read -0.011 ns on its extraction in a session of its own, and the first sign-off run read -0.008 ns on the same path.

Clock transitions
-----------------

On the fill stage's extraction 125 register clock pins were over 0.13 ns at slow, on 26 leaf nets of the tree that span up to 1,105 x 397 um with four to eight registers each (the worst 0.93 ns, on a leaf of the register file's shadow gate). In the fourth pass every group of such sinks had a buffer one level deeper, and the second round split one of those again, which put a window register 0.85 ns after the tree's mean. From 8b70099 the far sinks of a leaf get a copy of the leaf's buffer, driven from the same net, so they keep their level. Round 1 made 24 copies and no deeper buffer, round 2 found no pin over the limit, and both sign-off runs passed the clock slew limit of 150 ps at typical.

The copies stand at the centre of their sinks, so the long wire moved to the net above them. ``eco54_clock_5`` takes 0.38 ns on an input net of 0.314 pF, and ``u_regs.event_first_q[2]`` below it arrives 0.615 ns after the tree's mean at slow, the latest of the 29 port registers over the port-skew limit of 0.5 ns (see below). Whether each of the 29 sits below a copy was not traced. Three leaf buffers (``clkbuf_4_7_0_clk_regs``, ``clkbuf_4_13_0_clk_regs``, ``clkbuf_4_15_0_clk_regs``) were left driving only their dummy loads, which the own power check's attribution reports as errors. fa9c077 keeps dummy loads out of the grouping. Its first trial on this pass's fill stage stopped in ``repair_antennas`` with signal 11, because it removed the dummy loads after the incremental global route had started; 972da4f moves them with their buffer instead. Neither has run through a routed pass.

First sign-off run
------------------

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _71713_/Y 322.9 fF (at most 300)
   OPEN  slack        59 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.00782 ns (at least 0), u_regs.ratio[11]$_DFF_PN0_/Q to
              u_normalizer.norm_value[18]$_DFF_P_/D; 1 of 14576 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.035558 ns (at least 0), s_axil_wdata[14] to
              u_regs.gain_min_q[14]$_SDFFE_PN0P_/D; 9 of 14577 endpoints miss
   OPEN  clocks       19 of 21 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.61898 ns (at most 0.5), u_regs.event_first_q[2]$_SDFF_PN0_/CLK
              at 4.375, mean 3.756; 31 of 1009 port registers over

Every other check passed, bench (17 of 17), gatesim, LVS, routing and IR among them, and the mutant score stayed open at 22 of 30. Its DRC was stopped after 87 minutes, once the second run had started on the repaired layout.

The shift round had ended at +0.071 ns. In the round the shift constraints were read before the parasitics, so ``at_mean_arrival`` chose the ports' reference register from arrivals on bare wires. Sign-off's reference, chosen on extracted wires, is ``u_line_buffer.u_lb3b.bist_addr_q[2]`` at 1.581 ns, and the register file's axi_clk registers arrive 0.285 ns after it in shift. With the parasitics read before and after the constraints (f2ec4e2), round 5 started from -0.036 ns, the figure of sign-off, and ended at +0.071 ns. The inverter ``_71713_`` drives the register file's event flag over 322.9 fF; the ECO now sizes up every driver above 90 % of its Liberty capacitance limit, and round 4 sized it and one buffer at 302.3 fF.

Second sign-off run
-------------------

.. code-block:: text

   PASS  antenna, constrained, corners, coverage, crossings, design, equiv, exceptions, gatesim (24 of 24),
         grid, ir, lock, lvs (11 of 11), macros, parasitics, placement, power, routing (6 of 6), rtl, sdc,
         size, structure, bench (17 of 17), electrical (28 of 28)
   FAIL  slack        63 of 64 items passed
         fail pending/*: nothing fails under the pending row enshi_lfm:slack: remove the row
   OPEN  clocks       19 of 21 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.61548 ns (at most 0.5), u_regs.event_first_q[2]$_SDFF_PN0_/CLK
              at 4.345, mean 3.73; 29 of 1009 port registers over
   OPEN  mutants      1 of 2 items passed
         fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   RUNNING drc      back, front, wells, extra1, extra2, extra3, extra5: 0 markers each; extra0, extra4 running after 2 h

Every timing item passed, and the slack check failed only on the pending row of the fourth pass, which this record's commit removes. The clock slew limit passed. The mutant score is unchanged from the control runs on b1b1694.

The worst paths of each mode are in ``fifth_pass_paths.txt``, written by ``scripts/path_summary.py`` from this run's path reports:

===========  ========  ==========================================================================
Mode         Check     Worst paths (slack ns, start to end)
===========  ========  ==========================================================================
func, bist   setup     +0.039 ``s_axis_tuser`` to ``u_input.error_short_line``, +0.075 and +0.091
                       ``s_axis_tvalid`` to ``u_input.frame_state[2]`` and the input's data gate,
                       +0.102 ``u_regs.ratio[11]`` to ``u_normalizer.norm_value[18]``
func, bist   hold      +0.071 ``u_gain_match.u_recurrence.result_value[13]`` to
                       ``u_output.entry_control[10]``, +0.071 to +0.075 on four more
shift        setup     +13.02 ``axi_rst_n`` to ``u_regs.noise_q[4][18]``, at 25 MHz
shift        hold      +0.071 to +0.073, among them ``s_axil_awaddr[8]`` to ``u_regs.noise_q[14]``
===========  ========  ==========================================================================

Hold keeps the ECO's margin of 0.07 ns at sign-off in every mode, so the hold margin is closed. The clock trees are balanced within the specification's 0.2 ns: the mean register arrival at slow is 3.730 ns on core_clk and 3.796 ns on axi_clk (1.588 and 1.618 ns at fast), from the reference lines of the run's timing tables. The core_clk registers spread from 3.365 to 4.392 ns at slow.

Static IR drop, with the five TopMetal2 pins of each rail as sources, was 8.80 mV (0.73 %) on VDD and 9.47 mV (0.79 %) on VSS. The currents of each tap were not summed for this pass.

Own checks
----------

``make own-checks NUM_CORES=4`` on ``6_final.odb`` of the second sign-off run's layout, from the tree of f2ec4e2 (exit 2):

.. code-block:: text

   PASS  scan shift on 6_final: SCAN PASS: 1752 shifts at 40 ns, 0 of 8 chains failed
   PASS  scan capture on 6_final: 4 patterns, 25956 flop captures compared, 11505 of them change the loaded value, 0 not predicted, 0 mismatches
   FAIL  cell classes: 543966 instances, 6 without a unit, 12 errors        (power and BIST power stop here)
   PASS  clock-gate coverage: 6380 of 6489 flops behind a clock gate, 98.32 %, limit 92.0 %
   PASS  SRAM enables: 0 failed
   PASS  control outputs after reset: 0 unknown values in 30 samples
   PASS  healthy (sequence, healthy) on 6_final: done after 15378 clocks, status 00010000
   PASS  lb0a_0_0_1 ... ts1_451_12_0: each stuck cell sets its own status bit alone (00010001 to 00010200)
   PASS  frame (frame, healthy) on 6_final: run bist: 76234 clocks, 0 errors; checked 918 output pixels, latency 4838 clocks
   PASS  utilization of the routed block: 56.55 % (target 56.0 +- 1.0)
   PASS  outline, aspect ratio, macros, blockages, signal pin sides, supply pins, routing layers, scan chains, tie cells

The attribution fails on the three leaf buffers that drive only dummy loads (see Clock transitions), so the workload power, the partial-load ratio and BIST power were simulated but not reported on this pass. The workload runs themselves passed against the model. The three power attempts of ``power_attempt1.rst`` and ``power_attempt2.rst`` give the latest ratios, on tree databases.

Hand-off views
--------------

The steps of ``make views`` were run one by one in the tree of f2ec4e2: ``do-generate_abstract`` for the slow and then the fast corner, the copy of the view files and ``make -f scripts/views.mk view-sdcs view-checks``. ``make views`` itself was not called, because its prerequisite ``finish`` merges the GDS again on every call (the flow's merge depends on a target declared phony) and would have written ``6_final.gds`` while the sign-off run's DRC read it. With this record's commit ``make views`` runs ``finish`` only when the last ECO round is newer than the GDS, which ``make -n views`` showed on this pass's tree. All 14 items passed:

.. code-block:: text

   mode   corner          setup ns           hold ns     endpoints failing s/h     ports timed  verdict
   func   slow       0.0386/0.0387     0.1539/0.1539   16130/16130         0+0         207+207  PASS
   shift  fast     17.3153/17.3153     0.0708/0.0708   16130/16130         0+0         206+206  PASS
   PASS  pin sides: 27 east, 2 north, 133 south, 51 west
   PASS  slow arcs against the port budgets: 186 ports timed, worst margin 0.336 ns
   PASS  fast arcs against the port budgets: 186 ports timed, worst margin 0.188 ns

The comparison uses the last ECO round's extraction of each corner, not sign-off's.

Not run or not finished
-----------------------

The density rules were not run. ``make signoff`` was not run as one command. A pass with the commits after f2ec4e2 (dummy loads left out of the clock grouping) has not ended. It was started from this pass's fill stage with one more change that is not committed: copies and moved leaf buffers placed midway between the buffer above and their sinks, aimed at the port skew.
