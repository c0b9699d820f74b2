Sixth pass: a rebuild, and the port skew traced to the tree's delay chain
=========================================================================

The machine of this pass started with no build results, so the RTL of b1b1694 and the pin plan of 855bcd3 were built again from a clean clone of df8e336 with ``make route NUM_CORES=8``, synthesis to the fill stage in 33 minutes. Global route ended with 0 overflow and 4,385,390 um of wire, the figure of the fifth pass. Two versions of the ECO then ran from that fill stage, each with all five rounds and ``finish`` at 8 threads:

- trial A, ``flow/eco.tcl`` of 5330cc9, with copies and moved leaf buffers placed midway between the buffer above and their sinks (63 minutes)
- pass B, ``flow/eco.tcl`` and ``flow/config.mk`` of a4580b4, on a copy of the same build's results up to the fill stage (50 minutes)

The figures of the README and of ``signoff.csv`` are those of pass B.

Trial A
-------

``signoff run signoff/enshi_lfm.toml -j 8 --record`` on trial A's GDS, and ``--only clocks,slack`` beside it:

.. code-block:: text

   OPEN  clocks       16 of 21 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.58073 ns (at most 0.5), u_regs.event_first_q[5]$_SDFF_PN0_/CLK
              at 4.293, mean 3.712; 25 of 1009 port registers over
         fail slew/func/typ_1p20V_25C: 197.32 ps (at most 150), u_normalizer.entry[97]$_DFF_P_/CLK; 4 of 6489 pins over

Setup read +0.044 ns and hold +0.070 ns. Every other check up to LVS passed, and mutants stayed at 23 of 30. Seven of the nine DRC parts ended with 0 markers within 41 minutes. The run was stopped with extra 0 and extra 4 still running after 70 minutes, when pass B's layout was ready.

Midway placement lowered the port skew by only 0.034 ns, and it put the long wire below the moved leaf buffers of the normalizer, whose clock pins then broke the clock slew limit.

Cause of the port skew
----------------------

The sign-off run's timing table gives the arrival of every register clock pin. All 25 port registers over the limit (23 in ``u_regs``, ``u_input.in_row_start`` and ``u_input.frame_started``) are clocked from the register file's gate, whose 107 registers arrived 0.33 to 0.58 ns after the core_clk mean at slow. The tree stage balanced that gated branch against the rest of the tree with a chain of 22 buffers ahead of the gate, about 0.09 ns each, one of them 0.30 ns behind a wire of 0.262 pF. The full clock path of ``u_regs.event_first_q[5]``:

.. code-block:: text

     2    0.045    0.166    0.421    9.459 ^ u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
     1    0.018    0.035    0.156    9.616 ^ delaybuf_251_core_clk/X (sg13g2_buf_16)
     ...  (20 more delay buffers, 0.089 to 0.299 ns each)
     1    0.024    0.031    0.093   11.861 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)
     ...  (the gate's tree, five levels)
     7    0.068    0.057    0.304   12.745 ^ clkbuf_4_7_0_clk_regs/X (sg13g2_buf_16)
                   0.059    0.011   12.756 ^ u_regs.event_first_q[5]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)

From a4580b4 each func round of the ECO finds the port registers more than ``ECO_PORT_SKEW`` (0.35 ns) after their clock's mean, walks up from each to the delay chain above it, and takes out as many of the chain's buffers as the latest port register needs and the earliest allows, choosing those with the shortest output wires. Their loads move to the net before them. Copies of leaf buffers stand at the centre of their sinks again, as in the fifth pass. A scratch session on trial A's database with sign-off's parasitics took three buffers out of the gate's chain and moved ``u_regs.event_first_q[5]`` from 12.756 to 12.473 ns.

Pass B
------

==========================  ==================  ==================  ==============================================
Round                       Start (setup/hold)  End (setup/hold)    Changes
==========================  ==================  ==================  ==============================================
1 (func)                    -1.093 / -0.127     +0.037 / +0.071     52 rebuffer cells out, 4 delay buffers out (2 of
                                                                    the gate's chain of 22 for 107 port registers
                                                                    at 0.312 to 0.562 ns, 2 of a chain of 9 for 11
                                                                    at 0.136 to 0.547 ns), 17 leaf buffers copied,
                                                                    2 SRAM repeaters moved, 6 drivers sized for
                                                                    slew and load, 23 cells sized and 1 pin swap
                                                                    for setup, 65 hold buffers
2 (func)                    -0.284 / +0.005     +0.047 / +0.070     2 more of the gate's chain (its port registers
                                                                    at 0.126 to 0.469 ns), 1 SRAM repeater moved,
                                                                    4 cells sized, 5 hold buffers
3 (shift, fast corner)      -- / -0.038         -- / +0.070         19 hold buffers
4 (func)                    +0.028 / +0.067     +0.028 / +0.070     2 hold buffers
5 (shift, fast corner)      -- / +0.070         -- / +0.071         1 hold buffer
==========================  ==================  ==================  ==============================================

The core_clk flops still spread from 3.378 to 4.394 ns at slow (``scripts/clock_arrivals.tcl`` on the sign-off SPEF). The latest are window registers 0.67 ns after the mean, which no port reaches, and sign-off's skew check counts port registers only, so the ECO leaves them.

The start figures come from the round's own extraction, the end figures from estimated wires on the nets that the round changed. The routed block holds 49,606 cells (fill, taps, diodes and SRAMs left out) of 938,195 um2, at 56.53 % utilization.

Sign-off run
------------

``signoff run signoff/enshi_lfm.toml -j 8 --record`` on pass B's GDS, from the tree of a4580b4 with the clock row of the pending list removed (its other rows differ from this record's commit in wording only):

.. code-block:: text

   PASS  design, size, bench (17 of 17), coverage, structure, crossings, equiv, placement, grid, antenna,
         electrical (28 of 28), parasitics, slack (63 of 63), corners, exceptions, constrained, clocks (21 of 21),
         sdc, power, gatesim (24 of 24), macros, routing (6 of 6), rtl, ir, lvs (11 of 11)
   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 6930 s (every part of the deck with 0 markers; density not checked)
   SIGNOFF OPEN enshi_lfm (not signed off): 27 passed; open: mutants

The worst setup path at slow is +0.028 ns, ``u_regs.ratio[11]`` to ``u_normalizer.norm_value[18]`` (a setting register driving the normalizer's multiplier). Hold keeps +0.069 ns at fast in func and bist and +0.071 ns in shift. The port skew at slow is 0.432 ns on core_clk (``u_input.in_x[10]``, mean 3.725 ns) and 0.054 ns on axi_clk (mean 3.795 ns), and the worst clock transition 114.7 ps at typical. The two trees' means lie 0.070 ns apart at slow. Static IR drop with the five TopMetal2 pins of each rail as sources was 8.75 mV (0.73 %) on VDD and 9.42 mV (0.78 %) on VSS. The five worst paths of each mode and check are in ``sixth_pass_paths.txt``, written by ``scripts/path_summary.py`` from this run's path reports.

Own checks and views
--------------------

``make own-checks NUM_CORES=4`` on pass B's ``6_final.odb`` (exit 2) passed every check but the two power ratios: scan shift and capture (25,956 flop captures, 0 mismatches), the cell attribution (0 cells without a unit), clock gates 98.32 %, SRAM enables, BIST power (0.67 and 0.76 times full load), the four-state check, BIST on the netlist (healthy, a stuck cell in each of the ten SRAMs, and the frame after the exit) and every floorplan item. The breakdown is in ``sixth_pass_power.txt``:

.. code-block:: text

   PASS  idle / full: 9.1 %, limit 15 %
   FAIL  partial / full: 62.6 %, limit 45 %
   FAIL  every-pixel logic (every unit but the gain match) at partial load / full: 60.5 %, limit 40 %

Full load is 44.53 mW of standard cells and 2.05 mW of SRAMs at the typical corner, partial load 27.89 and 1.37 mW. The ratio is 0.9 points above the fourth pass's 61.7 %, with the same scene and the same RTL. The clock network below the unit gates carries 18.9 mW at full load, and the registers and logic of the every-pixel units at partial load are what the power attempts found limiting.

``make views NUM_CORES=2`` wrote the views from this database, each corner's timing view in a session of its own, and all checks passed. The stand-alone SDC of each mode and corner gave the project's constraints' worst slack and endpoint counts (func slow +0.0282 ns setup, func fast +0.0694 ns hold, shift fast +0.0708 ns hold). The Liberty arcs lie within the port budgets by 0.342 ns at slow and 0.124 ns at fast, and pin sides, layers and obstructions are as planned.

Not run
-------

The run's DRC took 6,930 s; extra 0 ended after 79 minutes and extra 4 last. It wrote ``runs/signoff.csv``.

The kit's density rules were not run. ``make signoff`` was not run as one command from a clean checkout, so no release was made. Trial A's DRC was stopped before its last two parts ended.
