Power breakdown of the third pass
=================================

The routed database of the third pass (``6_final.odb`` of the flow of f6282c9, with its ``6_final.spef``) was taken through the power check twice, once with the workload case files of fdd1875 and once with the new ones, at the typical corner in the func mode. The check now splits the standard-cell power of each workload by unit and by cell class. The database, the netlist and the parasitics are those of the sign-off run in ``third_pass.rst``. The RTL was not changed.

What was wrong with the measurement
-----------------------------------

The two loaded workloads did not show the same scene. Full load was drawn with a top level of 500,000, 5 % of its flickering sub-captures bright and a noise curve of random points below 900, partial load with a top level of 900,000, 30 % bright and a random noise curve from 6,000 to 90,000. Both added to a smooth ramp a term of up to half of the top level that changed at every pixel. The ratio of partial to full load therefore compared two scenes as well as two flag densities.

The unit split took the unit from the instance name and gave every other cell the unit of the first named cell that a breadth-first walk reached through its loads, and then through its drivers. The queue order decided the unit of a cell that fed several units, the clock network was not shown apart from the logic, and the every-pixel figure counted neither the register file nor the BIST engine.

Changes
-------

- The scene of the power workloads is defined once in the specification (Clock gating and power, Power workloads) from the sensor's conversion gain, read noise, black level and exposures, with shot and read noise drawn for each sub-capture. ``SensorScene`` in ``model/make_cases.py`` draws it. Full and partial load use one set of settings, the noise curve included, and differ only in which pixels flicker (every pixel, or about 3 %). Idle takes the same settings. ``python3 model/make_cases.py`` writes the three workload case files byte for byte as committed.
- ``scripts/cell_classes.py`` (``make -f scripts/power.mk cell-classes``) gives every instance a unit and a class and writes the table ``cell_classes.txt`` (one line ``instance unit class`` each, for the layout pictures too). Registers, clock gates and SRAMs keep the unit of their names. A logic cell takes the unit of the registers, gates and SRAMs in its fanout cone, a clock cell that of the registers and SRAMs it clocks through the gates below it, and a cell that reaches several units the unit with the most of them. The clock network is traced back from every clock pin and split by the gates above each cell: root (none), unit (below a first-level gate) and stage (below two or more). Buffer chains out of and into SRAM signal pins are SRAM-bus repeaters. A register or gate without a unit prefix, or a cell that reaches none, is an error, and so is a table row that is missing or left without a unit in ``scripts/power_report.py``.
- ``scripts/power_check.py`` prints and writes ``breakdown.txt`` by unit and class for each workload and checks that the classes add up to the totals. The every-pixel figure is every unit except the gain match, as the specification defines it.

Attribution of the routed database
----------------------------------

.. code-block:: text

   cells whose cone reaches several units: clock_root 63, logic 1442
   gates below no other gate: 12
   registers by gates above them (none, one, two or more):
     u_line_buffer         0     45   1553
     u_mbist               0     45      0
     u_regs              105    583    516
   PASS  cell classes: 460110 instances, 0 without a unit, 0 errors

The twelve first-level gates are exactly the unit gates (two in the register file). The 105 registers below no gate are the register file's core-domain flops that the axi domain reads, and 1,718 of the 2,229 SRAM-bus repeaters are hold buffers on SRAM inputs.

Old and new workloads
---------------------

=======================================  ============  ============  ==========================
Figure                                   Old cases     New cases     New scene, equal colours
=======================================  ============  ============  ==========================
full load, standard cells                42.79 mW      42.93 mW      39.12 mW
partial load, standard cells             26.51 mW      26.47 mW      24.40 mW
idle, standard cells                     3.76 mW       3.76 mW       not run
partial / full (limit 45 %)              62.0 %        61.7 %        62.4 %
idle / full (limit 15 %)                 8.8 %         8.7 %         not run
every-pixel logic / full (limit 40 %)    59.9 %        59.6 %        60.2 %
gain match at full load                  16.73 mW      16.44 mW      15.26 mW
SRAM macros at full load                 2.09 mW       2.05 mW       2.04 mW
input bits toggling a clock, of 48       20.5 / 21.0   23.0 / 24.0   14.1 / 14.7
=======================================  ============  ============  ==========================

The old cases give exactly the figures of ``make own-checks`` in ``third_pass.rst``. With the former unit list and split they gave 55.6 % for the every-pixel logic, and the new split with that list gives 54.2 %. The rest of the difference is the register file (2.30 mW) and the BIST engine (0.15 mW). The last column is a check of how much the scene matters: the same scene with red and blue at the green level, drawn by a copy of the generator, simulated on the model of the new run and reported with the same table. The toggle counts are of the pixel words of the case files, full and partial load. Shot noise alone moves the lower five to six bits of each sub-capture at every pixel, and the alternating colours of the Bayer pattern move the upper bits, so the new cases toggle the input as much as the old ones. The ratio does not depend on the scene, because more than half of the partial-load power is the clock network, which runs at every pixel whatever the data.

Breakdown of the new workloads
------------------------------

Standard-cell power in mW by unit and class, from ``breakdown.txt`` of the new run. Percentages are of full-load standard-cell power. Antenna diodes and fill cells draw less than 1 nW together and are left out of the columns but not of the totals.

Full load:

==================  ==========  ==========  ===========  =========  =======  ========  =======  =========
Unit                Clock root  Clock unit  Clock stage  Registers    Logic  SRAM bus    Total  % of full
==================  ==========  ==========  ===========  =========  =======  ========  =======  =========
``u_estimator``           0.07        0.68         2.17       2.34     1.69      0.00     6.94       16.2
``u_frame_timing``        0.06        0.16         0.10       0.09     0.03      0.00     0.43        1.0
``u_gain_match``          0.07        0.61         6.30       5.88     3.58      0.00    16.44       38.3
``u_input``               0.14        0.18         0.56       0.31     0.38      0.00     1.57        3.6
``u_line_buffer``         0.17        2.01         1.39       1.37     0.86      0.07     5.86       13.7
``u_mbist``               0.14        0.00         0.00       0.00     0.01      0.00     0.16        0.4
``u_normalizer``          0.00        0.47         1.31       1.07     0.89      0.00     3.75        8.7
``u_output``              0.12        0.53         0.37       0.70     0.55      0.00     2.26        5.3
``u_regs``                1.67        0.03         0.00       0.58     0.04      0.00     2.32        5.4
``u_tile_stats``          0.18        0.36         0.22       0.15     0.42      0.00     1.34        3.1
``u_window``              0.00        0.35         0.36       0.45     0.72      0.00     1.87        4.3
all                       2.62        5.36        12.77      12.93     9.17      0.07    42.93      100.0
==================  ==========  ==========  ===========  =========  =======  ========  =======  =========

Partial load:

==================  ==========  ==========  ===========  =========  =======  ========  =======  =========
Unit                Clock root  Clock unit  Clock stage  Registers    Logic  SRAM bus    Total  % of full
==================  ==========  ==========  ===========  =========  =======  ========  =======  =========
``u_estimator``           0.07        0.68         2.02       2.07     1.51      0.00     6.35       14.8
``u_frame_timing``        0.06        0.16         0.10       0.09     0.03      0.00     0.43        1.0
``u_gain_match``          0.07        0.18         0.20       0.25     0.20      0.00     0.89        2.1
``u_input``               0.14        0.18         0.56       0.31     0.39      0.00     1.58        3.7
``u_line_buffer``         0.17        2.01         1.12       1.26     0.94      0.08     5.57       13.0
``u_mbist``               0.14        0.00         0.00       0.00     0.00      0.00     0.15        0.3
``u_normalizer``          0.00        0.47         1.31       1.08     0.94      0.00     3.80        8.9
``u_output``              0.12        0.53         0.37       0.58     0.50      0.00     2.10        4.9
``u_regs``                1.67        0.03         0.00       0.57     0.04      0.00     2.30        5.4
``u_tile_stats``          0.18        0.36         0.30       0.40     0.59      0.01     1.85        4.3
``u_window``              0.00        0.35         0.13       0.22     0.74      0.00     1.44        3.3
all                       2.62        4.93         6.11       6.83     5.89      0.09    26.47       61.7
==================  ==========  ==========  ===========  =========  =======  ========  =======  =========

Idle:

==================  ==========  ==========  ===========  =========  =======  ========  =======  =========
Unit                Clock root  Clock unit  Clock stage  Registers    Logic  SRAM bus    Total  % of full
==================  ==========  ==========  ===========  =========  =======  ========  =======  =========
``u_estimator``           0.07        0.00         0.00       0.00     0.00      0.00     0.07        0.2
``u_frame_timing``        0.06        0.00         0.00       0.00     0.00      0.00     0.06        0.1
``u_gain_match``          0.07        0.00         0.00       0.00     0.00      0.00     0.08        0.2
``u_input``               0.14        0.00         0.00       0.02     0.00      0.00     0.16        0.4
``u_line_buffer``         0.17        0.00         0.00       0.00     0.00      0.00     0.17        0.4
``u_mbist``               0.14        0.00         0.00       0.00     0.00      0.00     0.14        0.3
``u_normalizer``          0.00        0.00         0.00       0.00     0.00      0.00     0.00        0.0
``u_output``              0.12        0.00         0.00       0.00     0.00      0.00     0.12        0.3
``u_regs``                1.67        0.30         0.00       0.75     0.03      0.00     2.75        6.4
``u_tile_stats``          0.18        0.00         0.00       0.01     0.00      0.00     0.19        0.5
``u_window``              0.00        0.00         0.00       0.00     0.00      0.00     0.00        0.0
all                       2.62        0.32         0.01       0.77     0.04      0.00     3.76        8.7
==================  ==========  ==========  ===========  =========  =======  ========  =======  =========

At partial load the clock network draws 13.66 mW (52 % of the partial-load power), registers 6.83 mW and logic 5.89 mW. The gain match draws 0.89 mW, 5.4 % of its full-load power, and without it partial load would still be 59.6 % of full load, so the limit can only be met in the every-pixel units. The largest parts of the every-pixel power are the estimator (6.35 mW, of which 2.77 mW clock), the line buffer (5.57 mW, of which 2.01 mW in the tree below its unit gate), the normalizer (3.80 mW), the register file's clock root (1.67 mW at every load, idle included), the output (2.10 mW) and the tile statistics (1.85 mW, more than at full load because they sum the unflagged pixels).

Commands
--------

- ``python3 scripts/power_sim.py 6_final.odb --out SIM`` in a copy of the tree with the case files of fdd1875 (3 runs, 785 s to build the model), then ``python3 scripts/power_check.py 6_final.odb --classes cell_classes.txt --sim SIM --out REPORT --spef 6_final.spef``, with the table from ``make -f scripts/power.mk cell-classes``.
- ``make -f scripts/power.mk power POWER_DB=6_final.odb POWER_SPEF=6_final.spef POWER_SIM=SIM POWER_REPORT=REPORT`` for the new cases (model built in 865 s, runs 85 to 355 s, report 1 minute).
- ``signoff run signoff/enshi_lfm.toml --only bench -j 4``: ``workload_full``, ``workload_partial`` and ``workload_idle`` end ``BENCH PASS`` against the model.

Each run of the power check ends ``FAIL  standard-cell power: 2 failed`` (partial load and every-pixel logic), as on the sign-off run. Idle passes.

Checks seen to fail
-------------------

- ``cell_classes.py`` on the routed database, before tie cells and antenna diodes on port nets had their rule: 24 errors (``tie_lo_20`` to ``tie_lo_22`` drive only ``s_axil_bresp`` and ``s_axil_rresp[0]``, 21 diodes sit on input port nets).
- ``make -f scripts/power.mk cell-classes`` on a copy of the database with one window register renamed: ``ERROR  window_register_renamed: register without a unit prefix``, one instance without a unit, make stops and no table is left.
- ``power_report.py`` with that table: ``has no unit``; with a table that lacks ``u_window.u_unit_gate.u_cell``: ``1 instances without a row``; with a SAIF that does not exist: ``does not exist``.
- ``power_check.py`` with no table: ``FAIL  cell classes: ... does not exist``. Its breakdown on the new results with the window's logic renamed to an unknown class: ``the classes add up to 25.732 mW, not 26.471 mW`` and ``unknown classes spare``.

Not checked
-----------

The unit of a cell that reaches several units is a rule, not a measurement, and the 63 root clock cells and 1,442 logic cells it decides are not split by share. The SRAM macros are shown beside the standard cells and are not part of any limit. The sign-off runs ``frame_edges`` and ``core_reset`` failed in the same bench run on case files that were being changed in the tree at the time, and are not part of this record.
