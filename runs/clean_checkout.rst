Clean-checkout make signoff of 75ffc56
======================================

``make signoff NUM_CORES=8`` ran as one command in a fresh clone of 75ffc56, with an empty ``build/`` and HOME set to an empty folder. It built the block from the RTL to GDS, wrote the hand-off views, ran ``signoff run signoff/enshi_lfm.toml -j 8`` and then the own checks, all on this machine.

=======================================  ========  ========
Stage                                    Start     Minutes
=======================================  ========  ========
synthesis to the fill stage              04:23     41
five ECO rounds                          05:04     60
finish and the views                     06:04     9
``signoff run``                          06:13     112
own checks                               08:04     20
=======================================  ========  ========

The build is the sixth pass again. ``6_final.v`` and ``6_final.def`` are equal byte for byte to those of the sixth pass (``sixth_pass.rst``), and so is ``6_final.spef`` below its header. The synthesized netlist differs only in the source paths of its attributes. Global route ended with 0 overflow and 4,385,390 um of wire, and the first ECO round removed the same 4 delay buffers and inserted the same 65 hold buffers.

Sign-off run
------------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design, size, bench (17 of 17), coverage, structure, crossings, equiv, placement, antenna,
         parasitics, electrical (28 of 28), slack (63 of 63), corners, grid, constrained, exceptions,
         clocks (21 of 21), sdc, macros, power, gatesim (24 of 24), routing (6 of 6), ir, rtl, lvs (11 of 11),
         goals, record
   OPEN  mutants      1 of 2 items passed, 696 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 6699 s
   SIGNOFF OPEN enshi_lfm (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Every figure equals the sixth pass's. Setup is +0.028 ns at slow (``u_regs.ratio[11]`` to ``u_normalizer.norm_value[18]``) and hold +0.069 ns at fast, the port skew 0.432 ns on core_clk and 0.054 ns on axi_clk, the worst clock transition 114.7 ps, and the static IR drop 8.75 mV (0.73 %) on VDD and 9.42 mV (0.78 %) on VSS. ``scripts/path_summary.py`` on this run's path reports wrote the table of ``sixth_pass_paths.txt`` again, line for line. The mutant check drew the same 30 mutants and gave the sixth pass's verdicts, with the seven survivors of ``signoff/pending``. The lock check had nothing to compare in the clone, which has no specification folder beside it; ``signoff lock`` in the working tree passed. ``signoff run`` returned 0, as ``build/checks/signoff.status`` shows.

Own checks and views
--------------------

The own checks passed every item but the two power ratios, so ``make signoff`` returned 2. Scan shift (8 chains, 6,489 flops) and capture (25,956 flop captures, 0 mismatches), the cell attribution (0 cells without a unit), clock gates 98.32 %, the SRAM enables (at most 40.0 % of any 2,400 clocks), BIST power (0.67 and 0.76 times full load), the four-state check, BIST on the netlist (12 of 12 runs) and every floorplan item (utilization 56.53 %) passed. The power breakdown equals ``sixth_pass_power.txt`` line for line.

.. code-block:: text

   PASS  idle / full: 9.1 %, limit 15 %
   FAIL  partial / full: 62.6 %, limit 45 %
   FAIL  every-pixel logic (every unit but the gain match) at partial load / full: 60.5 %, limit 40 %

The views of ``make views`` passed every check. The stand-alone SDC of each mode and corner gave the project's constraints' worst slack and endpoint counts (func slow +0.0282 ns setup, func fast +0.0694 ns hold, shift fast +0.0708 ns hold). The Liberty arcs lie within the port budgets by 0.342 ns at slow and 0.124 ns at fast, and the LEF has 27 east, 2 north, 133 south and 51 west signal pins as planned.

Not run
-------

The kit's density rules were not run. ``signoff run --release`` was not run, because items stay open. The run was not given ``--record``, so ``runs/signoff.csv`` keeps the sixth pass's figures, which this run repeated.
