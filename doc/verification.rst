Verification
============

The testbench ``enshi_lfm_tb`` drives the block from case files that ``model/make_cases.py`` writes with the reference model ``model/lfm_model.py``. The model is the specification in executable form, bit-exact in the normalizer, estimator, window, gain match, recurrence, output format and tile statistics. Every run checks each valid output pixel and its TUSER and TLAST against the model, measures the latency of each pixel, checks that the outputs specified as zero while their valid is low are zero, and checks each AXI4-Lite handshake and response. A run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

=================  ==========================================================================
Run                Checks
=================  ==========================================================================
workload_full      1920 x 16 at full line timing, every pixel flagged, pixel rate
workload_partial   the same with about 3 % flagged in singles, pairs of both colors and blocks
workload_idle      no pixels, register traffic for the same number of clocks
frame_edges        widths 16 to 40, heights 4 to 10, all CFA phases, mirroring, minimum blanking,
                   a frame start of width 16 in the last clock of the last flush row of width 40,
                   and two frames of substituted pixels at the carries of the Newton step
core_reset         reset held low from time zero with no falling edge, reset with pixels and a
                   statistics read in flight, held read, frame at release, a first frame after
                   reset whose last line is one pixel, followed at once by a frame start
axi_reset          reset with a write in flight, shadow settings kept, next frame on reset values
idle_resets        each reset while idle, settings copied without commit, gain reload per line
registers          reset values, masks, strobes, W1C, W1S, same-clock read and write, irq
statistics         all entries against the model, a full tile of maximum values, bank swap
bist               BIST entered and left in mid-frame, SLVERR and held statistics reads
malformed          early and missing frame start, short and long lines, status, irq, recovery,
                   statistics status and entry of each recovery frame; a second part with the
                   stated output of each fault, gaps in ``tvalid``, ``GAIN_MIN`` above
                   ``GAIN_MAX``, sizes and line spacing out of range, and a one-row frame after
                   a core reset; parts 3 to 8 with frame starts around the launch of a flush
                   row, FRAME_DONE after the last flush row, the width of a flush row launched
                   at a frame start, a first output row that follows or cuts the last flush row,
                   the gain reload at that row, and one-pixel frames of one row
events             events on both core phases, W1C, commit and holding races at frame start;
                   parts 2 and 3 with ``STATS_STATUS`` after a frame start that cuts a frame
                   after its last tile row, and a statistics read raised as a core reset falls
=================  ==========================================================================

A run can have further parts in the case files ``<run>_part<N>_*``, numbered from 2. Each starts once the part before it has ended, with both resets and the clock count back at zero, whatever the verdict of that part. A part that failed is followed by eight clocks of both resets, so that nothing it left in flight reaches the next one. In a run of several parts each part prints its verdict and title when it ends, a failing one as ``BENCH FAIL <run> part N (title)`` with its first error, so a failing part hides none of the others. ``malformed`` must have a second part. The expected outputs of the later parts give each output clock directly, and a row whose data is free is checked for its clock, TUSER and TLAST alone, so a free row that leaves late, early, short or long fails, and so does any row that the specification says never leaves. Outputs at a stated clock that are missing, come where none is due or carry other data count as one error over consecutive clocks.

The frame timing of the later parts comes from ``frame_outcomes`` in the model, which gives the output rows of each frame, the clock of its FRAME_DONE and whether the next frame start sets EARLY_START. Where a choice is left open the bench accepts each allowed outcome. A tile row of the old frame that finishes after a frame start may be reported with the old frame's number or not at all, and a statistics read that meets the first axi edge of a core reset may end with SLVERR or be accepted after the reset. A handshake at that first edge is allowed, because its ``s_axil_arready`` rose before the reset, and one at a later edge of the reset fails.

Every run with well-formed input prints ``FIGURE latency_clocks N`` and fails if the latency of any pixel differs from the first. The workload runs print ``FIGURE pixel_rate_permille N``, which is 1000 times the output pixels of each line over the clocks that the line's output spans, the least over the lines. The ``malformed`` and ``events`` runs use a line period of 80 clocks to stay short, so they check the latency but do not print it.

Each check of the testbench was seen to fail on a bad input: 22 output faults planted in a copy of the block (a pixel bit, the confidence, a delay of one clock, data while invalid, late or lost responses, accepts during reset or BIST, a stuck interrupt) and 28 corruptions of the case files. The checks of the second part were seen to fail on seven corruptions of its expected outputs (a data bit of an exact row, TUSER and TLAST of a free row, the clock of an exact and of a free pixel, a free row and an exact row left out), on each of its five files removed, and on the mutant that sets ``window_busy`` after reset, and to pass with a data bit of a free row changed and with an exact row made free (``runs/malformed_outcomes.rst``).

The diff of the testbench, the case files and their generator against release 1.1 (7b1914a) was read in full, in two readings, up to 305b00a. Every case file of release 1.1 is byte-identical, the generator writes them again byte for byte, every run of the release 1.1 bench and of the new one prints the same results apart from the second part, and no check was removed or loosened. The readings found weak points in the second part (it could be skipped when a file was missing, the one-row frame's output was not checked, figure flags of two parts were mixed), and each was fixed and seen to fail on a bad input. a0bc7a4 then changed only a comment, allowed the quiet-bus flag in a second part and dropped a second message when the first part has already failed, as the second reading proposed, and a third reading of that change found no check loosened that release 1.1 had. The comment was worded again after the sign-off run, with no change to the code (``runs/malformed_outcomes.rst``).

The bench of release 1.2 adds parts 3 to 8 of ``malformed`` and parts 2 and 3 of ``events``, and runs every part whatever the verdict of the part before. The case files of the earlier parts are byte-identical. One check was loosened: a statistics read whose ``s_axil_arready`` rose before a core reset may now complete its handshake at the first axi edge of the reset, as the interface states (Requests that meet). The diff of this bench was not read in full by a second reader.

Reciprocal at the carries
~~~~~~~~~~~~~~~~~~~~~~~~~

A low-order error of the Newton product ``T * e`` changes the reciprocal ``r`` only where the product lies close to a carry into bit 31, and a wrong ``r`` reaches the output only where its last bit changes the gain. The last two frames of ``frame_edges`` are built for such pixels. ``model/make_cases.py`` takes the 65 of the 32,768 mantissas whose product lies within 2^21 of a carry into bit 31 and places each as the value of a substituted pixel. The two frames are 24 x 4 and 16 x 4 with ``SMOOTH_SHIFT`` 0, ``GAIN_MIN`` 0 and ``GAIN_MAX`` 0xFFFF, and rows 0 and 1 hold their 80 substituted pixels. The reference of each comes from the unflagged pixel two rows below, and it is chosen near the pixel's value so that one LSB of ``r`` on the side of the nearest carry changes the output. A flagged pixel has one sub-capture above zero, so each sub-capture ratio reaches only 4096 values. The eight ratios of the two frames are set to reach every one of the 65 mantissas, and the generator fails if one is left out. The frames add 28,776 clocks to the run, at the line period of 2400 that keeps its latency (146,128 clocks in all, ``python3 model/make_cases.py``).

The carry out of bits 21:0 of the Newton product was taken from ``s6_term0[21:1]`` in place of ``s6_term0[21:0]`` in a copy of ``rtl/lfm_gain_match.sv``. That lowers ``r`` by one LSB at 13 mantissas, all among the 65. On that copy ``frame_edges`` failed on 19 of its 80 substituted pixels, the pixels that a copy of the model's reciprocal with the same change gives (a script outside the repository), and every other run passed. Before these frames were added, every run passed on it (``signoff run signoff/enshi_lfm.toml --only lock,design,bench -j 4`` on both copies). Line and branch coverage are 98.752 % and 98.153 % with and without the new frames (``--only lock,design,bench,coverage``), so coverage does not show such a gap.

Not checked
-----------

The data of free rows is not checked, nor are the statistics of a frame with a fault. Frames on settings out of range are checked only for the error bits of ``STATUS``, the zero outputs while ``m_axis_tvalid`` is low and the exact frame that follows. The bench runs widths 17 and 8, heights 5 and 2 and lines 40 clocks apart at width 16. Widths above 1920 and heights above 1536 are not run, since a frame of 1537 rows alone takes about 123,000 clocks at the shortest line period, and they rest on the same rule. A gap that makes a line end after the next line has started is not run. A frame start between the start of the last flush row and three line periods after the last line is run in ``frame_edges`` and in parts 3 to 7 of ``malformed``, at widths from 40 to 1358. Only ``frame_edges`` checks the data of the last flush row when it is not cut, because the specification leaves it free. A row cut by the next frame's first output row is checked for its clock, length and TLAST, and its data is free as well. No frame start in these parts changes the gain settings. Each of these parts, and parts 2 and 3 of ``events``, was seen to fail on the RTL of release 1.1, and the reads that accept either of two outcomes were seen to fail with neither. Both cases of this run and of ``core_reset`` failed on the RTL of the freeze (a flush row that ran on until ``row_phase`` wrapped, and a missing ``EARLY_START``) and pass since the fix in ``lfm_frame_timing`` and ``lfm_input``. Statistics entries beyond the width of the current frame are not checked.

Mutant survivors
----------------

On the RTL of releases 1.3 to 1.5 the sign-off mutant check catches 25 of the 30 mutants of the all draw (83.3 % against 85 %). In the sign-off run of release 1.5 (commit f3834ff, ``runs/release_1_5.rst``) it proves mutant 11 equivalent, sets mutant 13 aside by its rule and leaves survivors 6, 12, 25, 27 and 28, and the control draw passes with 17 of 20 (survivors 95, 96 and 101, mutant 109 set aside). In the sign-off run of release 1.4 (commit 6ecf314) the same draw had mutants 6 and 13 set aside, mutants 11, 32 and 33 proved equivalent and survivor 34 in their place, and the control draw passed with 16 of 20 (survivors 95, 96, 101 and 109); which mutants the check sets aside differs between runs of the same RTL. Release 1.3's runs recorded 17 of 20 in the control draw, and the bench of e6636ee, without the new frames of ``frame_edges``, also gave 25 of 30 and 16 of 20 in ``signoff run --only lock,design,bench,mutants -j 3`` on the machine of release 1.4. The draw differs from release 1.2's, whose RTL differs in the frame timing. Release 1.2's RTL caught 25 of 30 as well, and release 1.1's 24 of 30. Each survivor but 6 changes a clock-gate enable, and 12, 25, 27 and 28 are survivors of earlier releases under the same or a new number. Mutant 6 is the change that release 1.4's run set aside. The proofs start from zeros with the SRAM macros cut out, so a counterexample can rest on read data that a macro never gives.

=======  =================================================  ===============================================================
Mutant   Change                                             Answer
=======  =================================================  ===============================================================
6        ``!bist_active`` left out of the frame timing's    none found. The input capture takes no pixel or frame start
         row launch                                         while BIST runs and the frame timing clears
                                                            ``frame_active`` in BIST's first clock, so the change can
                                                            launch a row only in that clock. BIST holds ``row_run`` and
                                                            the output state at zero, and the row's phase and settings
                                                            are loaded again at the next launch, which needs a frame
                                                            start after BIST. The line buffer reads the phase only
                                                            with ``row_run``. The window's and the output unit's use of
                                                            the row outputs were not read. The output while BIST runs
                                                            is not specified
12       window gate not opened by the reset                no port shows it. It differs only when the reset is low from
                                                            time zero with no edge, and then only in four strobe and
                                                            pointer registers that the first row rewrites before use,
                                                            the pointers being used relative to each other
25       ``lb3a``'s read drain left out of the line-buffer  no port shows it. The read-back word reaches the wrapper one
         gate                                               gate clock later with the same data, because ``lb3a`` is not
                                                            accessed in between, and before it is used
27       ``write_drain`` term inverted                      no specified output shows it. The last write of a row that
                                                            ends with no output row running (rows 0 and 1) is taken at
                                                            the next open clock with the same address and data, and is
                                                            lost only if a core reset comes first. Only the missing
                                                            columns of a later short row read that word, and their rows
                                                            are free
28       statistics control gate held open                  no port shows it. When the gate would be closed, every
                                                            register behind it loads the value it holds, except the
                                                            delay pointer, which is used relative to its own steps
=======  =================================================  ===============================================================

The answers for 6, 12, 25 and 28 come from reading the RTL, for 6 as far as the answer says. On release 1.1's RTL, where 25 was numbered 24, 27 was numbered 25 and 28 was numbered 26, two tests aimed at survivors were run with a copy of the testbench that prints every output and every register read, outside the repository, on the release 1.1 RTL with and without the mutant. For release 1.1's mutant 6, BIST was entered at 18 offsets from 12 clocks before to 5 clocks after a row start. For that mutant 25 (27 now), a row 5 that ends at column 8 was followed by a core reset 0 to 5 clocks after its TLAST and by frames whose row 5 ends at column 4, and a row 1 that ends at column 8 was followed by a core reset 1, 3, 6 or 12 clocks after its TLAST and by a frame whose row 1 ends at column 2. Only the reset 12 clocks after the TLAST of row 1 changed outputs, columns 6 to 15 of output rows 1 and 3 of the next frame, which are free rows of its short row 1. For release 1.1's mutant 6 no output or read changed.

Earlier versions of this section rested on about 250 comparison runs of the release 1.0 RTL with a comparison bench that is not in the repository. Those runs are not repeated here, and no claim above rests on them. Five assertions that closed unit gates a few clocks after the last work were tried on a working copy of release 1.0 and caught no survivor, because the mutant runs simulate the netlist that Yosys writes without assertions.

Checks on the netlist
---------------------

Three checks run on the gate-level netlist of the placed or final database, through ``scripts/power.mk`` with ``POWER_DB`` naming the database or a flat netlist. OpenROAD writes the netlist of a database without the cells that have no signal pins (fill and decap). The cell models are written from the typical Liberty by Yosys, with ``scripts/clock_gate_cells.v`` for the integrated clock gates and the kit's behavioural models for the SRAMs. Every master of the netlist must have a model that drives each of its outputs, and none may have an inout (the bus keeper ``sg13g2_sighold``), because a cell without a function would change the netlist's function silently. Antenna diodes keep their input-only models.

==============  ==============================================================  ===================================================
Target          Runs                                                            Passes when
==============  ==============================================================  ===================================================
``scan-shift``  a structural trace of the scan chains, then a shift simulation  eight chains hold every scan flop once, and each
                in Verilator                                                    scan output repeats its input after the traced
                                                                                length
``bist-power``  the ``bist`` run with the SAIF of its March C- interval, and    BIST power is at most 1.25 times full-load power
                ``workload_full``, both through report_power
``power``       the three workloads through report_power, every cell given a    the limits of Clock gating and power in the
                unit and a class by ``scripts/cell_classes.py``                 specification
==============  ==============================================================  ===================================================

Two more targets run on the final netlist through ``scripts/test.mk`` (``make scan-capture``, ``make bist-netlist``, both part of ``make own-checks``). ``make bist-rtl`` runs the BIST check on the RTL instead, and ``make ci`` runs it on every landing.

================  ============================================================  ===================================================
Target            Runs                                                          Passes when
================  ============================================================  ===================================================
``scan-capture``  the shift, then four random patterns, each loaded through     every flop captures the value that an evaluation
                  the chains, one ``scan_clk`` pulse with ``scan_en`` low and   of its D input from the loaded state and the
                  ``test_mode`` high, and an unload                             Liberty functions gives
``bist-netlist``  BIST entry, the three groups and exit with healthy SRAMs,     ``bist_done`` without ``bist_fail`` when healthy,
                  then with one stuck cell in each of the ten macros in turn,   ``bist_fail`` with exactly the faulty macro's
                  forced into the kit's model from the testbench, then with a   status bit otherwise, every port has the BIST
                  stuck bit of port B's write address or data behind the        accesses of March C- (writes of ``ts0`` and
                  macro's BIST multiplexer of ``ts0`` and ``ts1`` (four         ``ts1`` on port B, reads on port A), no port is
                  runs), and the bench's ``bist`` run on the netlist            accessed in the clock before or after a change of
                                                                                its BIST enable, no word of a statistics SRAM is
                                                                                accessed through both ports at one edge, and the
                                                                                bench run passes
================  ============================================================  ===================================================

On the RTL of release 1.1, whose BIST drove port A alone, ``make bist-rtl`` failed: the four port-B faults ended with ``BIST_STATUS`` 0x00010000 and no ``bist_fail``, and every run failed the port counts, since port B took none of its 2,560 writes. On the RTL of release 1.2 all 16 runs pass (``bist_done`` 15,378 clocks after ``bist_en``, each fault in its own macro's bit). The specification defines the shift settings of the test pins only. The capture settings (``test_mode`` high, ``scan_en`` low, one ``scan_clk`` pulse) are the customary ones, and the capture check is no ATPG: it is zero-delay and two-state, it holds resets inactive and mission inputs at 0, and it observes the SRAM outputs without predicting them. Its simulation and its evaluation take the cell functions from the same Liberty file. The stuck cell is rewritten at every falling clock edge, which a write-through read would not see, and the BIST uses none.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` traces each chain in the netlist from port ``scan_in[i]`` through the SCD pin and the Q output of each scan flop to port ``scan_out[i]``, following buffers and inverters and counting the inverters. Cell functions are read from the Liberty. The trace fails when the netlist has other than eight chains, when a chain ends, branches or reaches another scan output, when a scan flop is on no chain or on two, and when an SCE pin is not driven from ``scan_en`` through buffers.

The netlist is then simulated in ``scripts/scan_bench.sv`` in shift mode. ``test_mode`` and ``scan_en`` are high, both resets are released, ``core_clk`` and ``axi_clk`` are held low and ``scan_clk`` runs at 40 ns. Every scan input receives its own pseudo-random sequence of 2L + 64 bits, where L is the length of the longest chain. The outputs are sampled and the inputs driven 10 ns after each falling edge of ``scan_clk``. A chain of length L\ :sub:`i` passes when every bit at its output from shift L\ :sub:`i` on equals the bit sent L\ :sub:`i` shifts earlier, inverted when the chain has an odd number of inverters. For a failing chain the bench also reports the delay and polarity at which the output does repeat the input, if there is one.

The simulation has no delays, so it shows the connection and the clocking of the chains in shift mode but not their timing, which STA covers in the shift mode. Capture is not simulated.

BIST power
~~~~~~~~~~

The BIST interval starts at the rise of ``A_BIST_EN`` of ``lb0a`` (first group) and ends at ``bist_done``. Verilator's SAIF writer counts every net from time zero, so ``scripts/power_sim.py`` simulates the ``bist`` run three times on one model: once whole, which must end with ``BENCH PASS``, and once cut at each end of the interval (``+saif_stop`` of ``scripts/power_bench.sv``). The SAIF of the interval is the difference of the two cut runs, net by net in toggles and high time, and its duration is the difference of their end times.

report_power runs at the typical corner in the func mode, with the placement estimate or a SPEF as for the workloads, and gives the standard cells and the SRAM macros separately. The limit is BIST power at most 1.25 times full-load power, each the sum of standard cells and macros, with full load taken from ``workload_full`` on the same netlist. The factor is that of the static IR-drop analysis of the power grid.

report_power weighs the state-dependent energy of an SRAM clock pin (80.0 pJ for a write of a line-buffer SRAM, when ``A_MEN`` and ``A_WEN`` are high and ``A_REN`` is low) with the product of the separate duty cycles of MEN, WEN and REN. For accesses that come in bursts this undercounts the macro power several times over. The bench therefore counts the state of MEN, WEN and REN at every rising edge of each SRAM clock pin, and the check weighs these counts with the Liberty energies. The limit must hold with both figures for the macros, the report_power figure and the counted one. The counted figure leaves out the energy of the address and data pins and the leakage of the macros.

Power with extracted parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``power`` and ``bist-power`` pass ``POWER_SPEF`` to ``scripts/power_check.py`` as ``--spef``. The SPEF is read with ``read_spef`` before report_power in place of the placement estimate, and the report states whether the wires come from the SPEF, from the placement estimate, or from nowhere (a netlist without placement). A SPEF that is named but missing fails the check, and so does a driver with loads that has no parasitics in the SPEF. Drivers of unloaded nets (unused inputs, unused SRAM outputs) and output pins on no net (the clock tree's dummy loads, ``clkload*``) are counted but allowed; a driver name that is not in the database counts as loaded. On the final database of 9c71163 the classification was run on eight names: two ``clkload`` outputs, an unused input and an unused SRAM output came out unloaded, a buffer output and a register input port loaded, and a cell and a pin that do not exist were marked not found, so a missing wire on either of the last four fails the check.

=======================================================================  ===================================================
Command                                                                  Results
=======================================================================  ===================================================
``make -f scripts/power.mk scan-shift POWER_DB=DATABASE``                ``build/power/scan``
``make -f scripts/power.mk bist-power POWER_DB=DATABASE``                ``build/power/sim``, ``build/power/report/bist``
``make -f scripts/power.mk power POWER_DB=DATABASE POWER_SPEF=SPEF``     ``build/power/sim``, ``build/power/report``
=======================================================================  ===================================================

Antennas at the SRAMs
---------------------

The flow's antenna check and the sign-off antenna check read the SRAMs' abstracts, which hold none of a macro's own wire and gates. ``make antenna`` (part of ``make own-checks``) therefore runs the kit's KLayout antenna deck on the final GDS, SRAM layouts included. ``scripts/antenna_check.py`` edits a copy of the deck at run time so that a diode, or a transistor's source or drain, counts for a layer only where metal up to that layer joins it to the gate. The kit's deck counts any diode on the net for every layer, also one that only a higher metal reaches. The kit's limits apply unchanged, 200 for cumulative metal (Ant.b) and 20 for cumulative vias (Ant.d). The check fails on any marker, when a line that it edits is not found exactly once in the deck, and when the deck ends without its report.

``make antenna-probe`` runs the check on two layouts written by ``scripts/antenna_probe.py``: the input of an ``sg13g2_inv_1`` (gate area 0.24 um2) with 300 um of Metal2, which must fail, and the same input with an ``sg13g2_antennanp`` joined on Metal1, which must pass. The first fails with a ratio of 253.5 on Metal2 and every layer above it (12 markers, two gates on six layers), and the second passes.

On the GDS of releases 1.4 and 1.5 the check finds no marker. On release 1.3's flow built again without the SRAM diodes from the same tree stage, it finds two gates inside ``u_line_buffer.u_lb0b.u_macro`` at a ratio of 225.2 on Metal3 and every layer above, which the flow's ``check_antennas`` and the sign-off antenna check do not see (``runs/release_1_4.rst``). A run on the full block takes about half an hour at 3 or 4 threads.

Clock-tree balance
------------------

The specification (Clock tree) puts the mean clock arrival of the axi_clk flops within 0.2 ns of the core_clk flops' mean. ``make clock-balance`` (part of ``make own-checks``) runs ``scripts/clock_balance.py`` on the final database. It times the database with ``scripts/clock_arrivals.tcl`` once for each corner, each in an OpenROAD session of its own: slow and fast with the corner's extraction of the routed database after the ECO rounds (``5_9_wires_slow.spef``, ``5_9_wires_fast.spef``), typical with the final nominal extraction (``6_final.spef``), each with that corner's Liberty of the cells and both SRAMs and the func constraints. The arrival of a flop is taken midway between its early and late arrival, so without the 5 % derate, and SRAM clock pins are left out. The check fails when the two means lie more than 0.2 ns apart at any corner, when a session fails, when a corner's report lacks a clock's mean, and when any register clock pin has no arrival.

On release 1.4's final database the check fails at the slow corner: core_clk 3.220 ns, axi_clk 3.503 ns, 0.283 ns apart (0.180 ns at typical and 0.140 ns at fast pass). On release 1.5's (commit f3834ff) it passes, with axi_clk 0.036 ns before core_clk at slow, 0.019 ns before at typical and 0.007 ns after at fast (``runs/release_1_5.rst``). Since release 1.5 the ECO rounds balance the two trees on their extracted wires (*Enshi-LFM specification*, Clock tree).

Nets that an extraction splits
------------------------------

``scripts/spef_nets.py`` reads a SPEF and lists every net whose pins do not all lie on one connected network of its resistors, and every net of two or more pins without resistors. The flow runs it on the last ECO round's extraction, routes the nets it lists again (stage ``5_9_wires``, ``flow/reroute_nets.tcl``), and runs it as a check on the extraction of the result, which must list none before finish. On the last round of release 1.5's first build (6372f8c) it listed ``tie_hi_82_out``, the net on which the sign-off parasitics check of that build failed, and no other of the 47,347 nets. The extraction after stage ``5_9_wires`` splits none, nor does release 1.4's final extraction. An empty SPEF fails it too.
