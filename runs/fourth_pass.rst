Fourth pass: the fixed outline
==============================

The RTL of the freeze (59a8dbd) taken from synthesis to ``finish`` in the outline fixed at RTL freeze, with the ECO's hold margin raised from 0.03 to 0.07 ns and the stream pins moved to face the lower line pairs, at 8 threads (``make finish NUM_CORES=8``, 2 h 29 min). The full ``signoff run signoff/enshi_lfm.toml -j 8 --record`` then ran on a copy of the working tree taken before the RTL fixes of this record's commit, so that its RTL, bench and layout belong together. That copy holds the new bench cases, which fail on the RTL of the freeze. DRC had not ended when this record was written.

Outline
-------

The core is 5301 sites by 449 rows (2544.48 x 1697.22 um) and the die 2567.52 x 1719.90 um (4,415,878 um2), both given to the flow as ``CORE_AREA`` and ``DIE_AREA``. ``scripts/check_floorplan.py`` on the databases of this pass:

.. code-block:: text

   NOTE  utilization: 52.25 % before routing, judged on the routed block only          (3_place.odb)
   PASS  utilization of the routed block: 56.15 % (target 56.0 +- 1.0)                 (6_final.odb)
   PASS  outline as fixed in the flow's configuration: die 2567.52 x 1719.90 um, 4415878 um2
   PASS  aspect ratio: 2544.48 x 1697.22 um, 1.499 (target 1.5 +- 2%)
   FAIL  tie cells: fanout, grouping and span: 890 cells for 7037 pins ... tie_hi_716 drives 11

The tie cell with 11 loads drives 8 flops and 3 antenna diodes that routing added. The check now leaves diodes out, as sign-off's fanout check does, and then passes on this database (7,034 pins). With the fanout limit set to 7 for a trial it failed on the same database, as it should. The pin-side item of the same script, as committed, judges the third pass's pin plan again, so it fails on this pass's database.

Regions for the front end and the output stage
-----------------------------------------------

Inclusive regions in the strips beside the lower line pairs (``front_end`` with the registers of ``u_input``, ``u_normalizer`` and ``u_estimator``, 1,030 cells, and ``output_stage`` with those of ``u_output``, 790 cells) stopped the first global placement:

.. code-block:: text

   [INFO GPL-0014] Region name: front_end.
   [INFO GPL-0017] Fixed instances area:       297986.170 um^2
   [INFO GPL-0019] Utilization:                   -42.821 %
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The region's free area is 166,857 um2 and no SRAM lies in it. The same count came with a 15 um gap to the SRAM halos, and with the region types EXCLUSIVE and SUGGESTED (``GPL-0307``, divergence). The regions were taken out.

Pins facing the lower line pairs
--------------------------------

With the regions gone, the s_axis and m_axis pins were placed on the west and east edges beside the lower line pairs (725.76 to 1211.94 um). The placed picture showed the front end and the output stage where the third pass had them, at the spine and its foot, because 51 and 27 port nets do not outweigh the buses of those units. The sign-off run then found the path from ``s_axis_tuser`` to the register file's unit gate 0.089 ns short (see below). The next pass returns to the third pass's pin plan, with the south pins spread east of the statistics pair, since the old rule took the lower line pairs for the statistics SRAMs and packed all 133 south pins into the 319 um at the south-east corner.

Timing through the flow
-----------------------

============================  ==========  ==========  =========================================
Stage                         Setup ns    Hold ns     Notes
============================  ==========  ==========  =========================================
placement, before repair      -2.823      not run     TNS -426.5
placement repair              +0.002      not run
tree, after its repair        -0.692      +0.099
global route                  --          --          0 overflow, Metal2 35.3 %, Metal3 37.9 %
ECO round 1 (func)            -0.206      +0.070      65 hold buffers, 10 clock branches split
ECO round 2 (func)            -0.198      +0.070      5 hold buffers, 3 clock branches split,
                                                      the miss at ``u_regs.u_core_unit_gate``
ECO round 3 (shift, hold)     --          +0.071      27 hold buffers
sign-off                      -0.089      +0.008      shift hold at fast, see below
============================  ==========  ==========  =========================================

The ECO's figures are the flow's own extraction. Its hold round repaired the shift mode to +0.071 ns, and sign-off read +0.008 ns on the same paths (``core_rst_n`` and ``s_axis_tdata`` into their first registers), so the raised margin did not carry over. The difference comes from the port delays. The ECO derives them from the tree's arrival in its own session, and sign-off in one session a corner. The stand-alone SDC of ``scripts/write_sdc.tcl``, whose slack equals the project's constraints in each mode and corner, is a candidate for the ECO's hold round.

Sign-off
--------

.. code-block:: text

   PASS  antenna, constrained, corners, crossings, design, electrical (28 of 28), equiv, exceptions, grid, ir,
         lvs (11 of 11), macros, parasitics, placement, power, routing (6 of 6), rtl, sdc, size, structure
   FAIL  slack        61 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.088781 ns (at least 0), s_axis_tuser to u_regs.u_core_unit_gate.u_cell/GATE;
              2 of 14554 endpoints miss, by 0.1048 ns in all
   FAIL  clocks       14 of 21 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.84939 ns (at most 0.5), u_window.slot_pointer$_DFF_PN0_/CLK
              at 4.517, mean 3.668; 16 of 1011 port registers over
         fail slew/func/typ_1p20V_25C: 226.88 ps (at most 150), u_regs.smax_factor[11]$_DFF_PN0_/CLK; 3 of 6478 pins over
   FAIL  bench        15 of 17 items passed         (frame_edges, core_reset: the new cases on the RTL of the freeze)
   FAIL  gatesim      20 of 24 items passed         (the same two runs on the synthesized and final netlists)
   OPEN  mutants      no count: the bench does not pass without a mutant
   N/A   lock         the copy of the tree has no lock to compare with

The clock slew miss sits on three register clock pins that the ECO's clock branch split does not see, because it judges clock transitions at the slow and fast corners only. The port-skew miss is one register of the window (``slot_pointer``) 0.85 ns after the tree's mean at the slow corner. Neither was present in the third pass, and neither was traced further here.

The five worst paths of each mode are in ``fourth_pass_paths.txt``, written by ``scripts/path_summary.py`` from the sign-off run's path reports:

===========  ========  ==========================================================================
Mode         Check     Worst paths (slack ns, start to end, largest step)
===========  ========  ==========================================================================
func, bist   setup     -0.089 ``s_axis_tuser`` to ``u_regs.u_core_unit_gate`` (a 0.88 ns nand4 on
                       the way from the port), -0.016 and +0.017 ``row_phase[1]`` to
                       ``u_window.g_slot[1].upper_value``, 0.000 ``s1_neighbor_flag[0]`` to
                       ``s2_group_sum[18]`` in the gain match
func, bist   hold      +0.021 ``core_rst_n`` to ``u_window.centre_write``, +0.042 and +0.046
                       ``s_axis_tdata[36]``, ``[37]`` to their input registers
shift        setup     +12.44 ``axi_rst_n`` to ``u_regs.noise_q``, at 25 MHz
shift        hold      +0.008 ``core_rst_n`` to ``u_window.centre_write``, +0.029 to +0.045
                       ``s_axis_tdata`` to their input registers
===========  ========  ==========================================================================

Static IR drop, with the five TopMetal2 pins of each rail as sources, was 9.40 mV (0.78 %) on VDD and 8.82 mV (0.73 %) on VSS at full-load power (38.14 mA a rail). The taps carry, west to east, 6.36, 9.03, 7.45, 8.95 and 6.36 mA on VDD and 6.06, 9.41, 7.11, 9.45 and 6.11 mA on VSS (sums over the TopVia2 cuts of each tap in the run's current files).

The two trees are balanced within the specification's 0.2 ns on this pass: the mean arrival at the register clock pins is 3.668 ns on core_clk and 3.718 ns on axi_clk at the slow corner, 1.585 and 1.564 ns at the fast one (``scripts/clock_arrivals.tcl`` with the sign-off run's SPEF of each corner, one corner a session). The third pass read 0.316 ns at the slow corner, found after its sign-off, and no check of the sign-off command judges this figure. The core_clk registers spread from 3.195 to 4.517 ns at the slow corner, the latest being the port register of the skew miss.

Own checks
----------

``make own-checks NUM_CORES=4`` on ``6_final.odb`` of this pass, from the working tree of 855bcd3 (exit 2):

.. code-block:: text

   PASS  scan shift on 6_final: SCAN PASS: 1750 shifts at 40 ns, 0 of 8 chains failed
   PASS  scan capture on 6_final: 4 patterns, 25912 flop captures compared, 11563 of them change the loaded value, 0 not predicted, 0 mismatches
   PASS  idle / full: 9.3 %, limit 15 %
   FAIL  partial / full: 61.7 %, limit 45 %
   FAIL  every-pixel logic (every unit but the gain match) at partial load / full: 59.4 %, limit 40 %
   PASS  clock-gate coverage: 6369 of 6478 flops behind a clock gate, 98.32 %, limit 92.0 %
   PASS  BIST power ... SRAM macros by report_power: 31.225 mW ... (0.68 x full load)
   PASS  BIST power ... SRAM clock pins by counted accesses: 40.629 mW ... (0.77 x full load)
   PASS  SRAM enables: 0 failed
   PASS  control outputs after reset: 0 unknown values in 30 samples
   PASS  healthy (sequence, healthy) on 6_final: done after 15378 clocks, status 00010000
   PASS  lb0a_0_0_1 ... ts1_451_12_0: each stuck cell sets its own status bit alone (00010001 to 00010200)
   PASS  frame (frame, healthy) on 6_final: run bist: 76234 clocks, 0 errors; checked 918 output pixels, latency 4838 clocks
   FAIL  signal pin sides: 211 pins; m_axis_tdata[0] on east, ...   (the committed check judges the pin plan of 855bcd3)

Full load drew 43.81 mW of standard cells and 2.05 mW of SRAMs, partial load 27.01 and 1.37 mW, idle 4.08 mW of standard cells.

Not run or not finished
-----------------------

DRC had not ended at this record's commit. The density rules were not run. ``make signoff`` was not run as one command. The next pass (RTL fixes of this commit, third pass's stream pins, south pins spread) was started and had not ended.
