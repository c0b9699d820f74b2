Power attempt 5: line buffer, window, output and register file
===============================================================

This attempt changes the RTL of the units after the estimator and of the register file, with the committed flow and the default tree. Each change answers lines of the baseline's per-instance power (``baseline_tree_power.txt`` and the ``workload_partial.instances`` listing behind it).

Causes and changes
------------------

Register file. It drew 2.07 mW at every load, 1.44 mW of it clock root: 41 tree buffers (0.80 mW), 32 delay buffers (0.53 mW) and 20 more (0.10 mW) that lead to its 105 core-domain flops on the free clock, and 0.58 mW in those flops (``stats_data_q`` 0.146, ``frame_count_q`` 0.080 mW). They were on the free clock so that a core reset of one clock reaches them. They now sit behind a stage gate below the core unit gate. Since the gate cannot open in the first clock of a reset, their outputs are read as zero while the reset sampler is set, and their next state is formed from that value, so a reset of one clock gives the same outputs clock by clock. The 530 holding registers are clocked only on a write (0.287 mW of unit clock and 0.750 mW of registers in idle).

Line buffer. 45 flops hung directly below its unit gate, and the tree below that gate drew 1.70 mW (70 delay buffers 1.07 mW, 37 tree buffers 0.61 mW). The slot flops and each pair's request flops now have stage gates. Each wrapper's 64-bit write-data register (8 x 0.027 mW) and the pair's two 32-bit halves (0.478 mW) are replaced by one word register for each SRAM, which holds the word until the macro takes it and is fed only for the pair being written, so the estimator result no longer reaches 512 register inputs (77 buffers on ``est_result``, 0.468 mW). Line streams that the window does not use are held at zero.

Window. Six flops hung below the unit gate (delay and tree buffers 0.33 mW). They have a stage gate. The centre and neighbor values reach the gain match only for a flagged centre and are zero otherwise, so the gain match's input logic no longer toggles while its gate is shut.

Output. The counters and ``m_axis_tvalid`` hung below the unit gate (0.54 mW of tree and delay buffers). They have a stage gate.

Result
------

Tree databases, ``make cts NUM_CORES=4``, power on placement estimates (``power_attempt5_tree.txt``). Bench 17 of 17 on the RTL (``signoff run --only design,bench``).

================  ===================  ===================  =====================
Unit              Partial, mW          Full, mW             Partial, clock /
                  baseline, attempt    baseline, attempt    register / logic, mW
================  ===================  ===================  =====================
Register file     2.070, 0.424         2.091, 0.419         1.466 / 0.576 / 0.028
                                                            to 0.362 / 0.040 /
                                                            0.022
Line buffer       5.085, 4.164         5.340, 4.497         2.819 / 1.282 / 0.983
                                                            to 2.632 / 0.801 /
                                                            0.731
Window            1.361, 1.037         1.786, 1.539         0.459 / 0.218 / 0.685
                                                            to 0.273 / 0.218 /
                                                            0.546
Output            2.035, 1.991         2.204, 2.142         0.970 / 0.576 / 0.489
                                                            to 0.911 / 0.588 /
                                                            0.492
Gain match        0.883, 0.846         16.001, 15.844       logic 0.245 to 0.165
Input capture     1.489, 1.913         1.472, 1.892         clock 0.844 to 1.319
(RTL unchanged)
All               24.605, 21.757       40.591, 37.789
partial / full    60.6 %, 57.6 %
idle / full       8.7 %, 5.6 %
================  ===================  ===================  =====================

The register file and line buffer give most of the 2.85 mW. The input capture grew by 0.42 mW without a change of its RTL: with the register file's flops gone from the free clock, the root's delay chain now leads to the input's three port-capture flops and the shared reset sampler, and is counted to the input. The delay buffers below the line buffer's unit gate stay (56 of them), because they balance small stage trees against large ones, which is tree work (attempt 4).

Timing after the tree: the flow log reads -1.131 ns of setup against -0.762 ns, and a session on ``4_cts.sdc`` names the register file's core unit gate enable, from ``s_axis_tuser`` through the frame start and ``shadow_copy``, at -0.603 ns. The status flops had enlarged that gate's tree, so the gate's clock arrived early. The stage gate ``u_status_gate``, which takes them off the unit gate's net, was added after this build and passed the bench (17 of 17), but it was not built through the tree in this attempt. It is in the combined build.

What was not run
----------------

Routing, extraction, scan, the four-state check, gate-level simulation and mutants were not run on this attempt, and the clock-gate coverage check was not run. Each setting was built once, and units whose RTL did not change moved by up to 0.3 mW between builds.
